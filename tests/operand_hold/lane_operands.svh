// Lane operand connections

// Connect the operand groups of the farrow_lane instance at SCOPE
`define LANE_OPERANDS(SCOPE) \
  .inputs({SCOPE.selected, SCOPE.mu}), \
  .taps({SCOPE.taps, SCOPE.mu_e3}), \
  .horner1({SCOPE.g_tributary[3].u_interpolator.c3, SCOPE.g_tributary[2].u_interpolator.c3, \
            SCOPE.g_tributary[1].u_interpolator.c3, SCOPE.g_tributary[0].u_interpolator.c3, SCOPE.mu_e4}), \
  .horner2({SCOPE.g_tributary[3].u_interpolator.h2, SCOPE.g_tributary[2].u_interpolator.h2, \
            SCOPE.g_tributary[1].u_interpolator.h2, SCOPE.g_tributary[0].u_interpolator.h2, SCOPE.mu_e5}), \
  .horner3({SCOPE.g_tributary[3].u_interpolator.h1, SCOPE.g_tributary[2].u_interpolator.h1, \
            SCOPE.g_tributary[1].u_interpolator.h1, SCOPE.g_tributary[0].u_interpolator.h1, SCOPE.mu_e6})
