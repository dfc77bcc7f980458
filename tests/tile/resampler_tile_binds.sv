// Tile hold checks

bind farrow_lane stage_hold_check #(.WIDTH($bits({taps, mu_e3}))) u_hold_tap (
  .clk,
  .enable(valid),
  .value({taps, mu_e3})
);

bind farrow_lane stage_hold_check #(.WIDTH($bits(mu_e4))) u_hold_mu_e4 (
  .clk,
  .enable(stage_valid[0]),
  .value(mu_e4)
);

bind farrow_lane stage_hold_check #(.WIDTH($bits(mu_e5))) u_hold_mu_e5 (
  .clk,
  .enable(stage_valid[1]),
  .value(mu_e5)
);

bind farrow_lane stage_hold_check #(.WIDTH($bits(mu_e6))) u_hold_mu_e6 (
  .clk,
  .enable(stage_valid[2]),
  .value(mu_e6)
);

bind farrow_interpolator stage_hold_check #(.WIDTH($bits({c3, c2_base, c1_base, c0_base_e4}))) u_hold_subfilter (
  .clk,
  .enable(subfilter_enable),
  .value({c3, c2_base, c1_base, c0_base_e4})
);

bind farrow_interpolator stage_hold_check #(.WIDTH($bits({h2, c1, c0_base_e5}))) u_hold_horner1 (
  .clk,
  .enable(horner1_enable),
  .value({h2, c1, c0_base_e5})
);

bind farrow_interpolator stage_hold_check #(.WIDTH($bits({h1, c0_base_e6}))) u_hold_horner2 (
  .clk,
  .enable(horner2_enable),
  .value({h1, c0_base_e6})
);

bind farrow_interpolator stage_hold_check #(.WIDTH($bits(rounded))) u_hold_horner3 (
  .clk,
  .enable(horner3_enable),
  .value(rounded)
);

bind farrow_interpolator stage_hold_check #(.WIDTH($bits(result))) u_hold_result (
  .clk,
  .enable(result_enable),
  .value(result)
);
