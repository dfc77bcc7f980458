Own checks on the routed levels of commit c27f970
=================================================

The project's own checks ran on the build of commit c27f970 (run C50n of
``runs/2026-12-24-top-timing.rst``), each on the final databases,
netlists and parasitics of both levels.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - Flat timing, slow corner, func
     - pass
     - setup +10.6 ps, hold +13.2 ps, skew 45.3 ps, insertion 434.8 ps, no
       flop off the 383.9 ps target, banks 87.6 ps early
   * - Flat timing, slow corner, shift
     - pass
     - setup +546.9 ps, hold +13.2 ps
   * - Flat timing, fast corner, func
     - fail
     - setup +156.9 ps, hold -0.7 ps on eq_data outputs
   * - Flat timing, fast corner, shift
     - fail
     - setup +637.7 ps, hold -0.7 ps on eq_data outputs
   * - Static drop (TT)
     - fail
     - top 1.62% VDD, 2.10% VSS (share 1.7%); tile 2.30%, 1.79% (share
       0.8%); both levels 3.92%, 3.89% (limit 2.5%)
   * - Power ratios (TT, 25 C)
     - pass
     - idle 0.94%, 24 lanes 78.4%
   * - Gated flops and SLVT share
     - pass
     - 98.83% of flops gated, 12.36% SLVT cells
   * - Scan shift
     - pass
     - tile 2 of 2 chains, top 17 of 17 chains
   * - Four-state run
     - pass
     - no unknown control output after reset

The eq_data outputs miss hold in flat timing because an output's hold counts
against the registers' mean clock arrival, which across both levels, with
the tiles' registers in, stands later than at the top alone, where the flow
and sign-off read these outputs about 30 ps better. Giving every core output
that margin in the hold round took 14,740 buffers and cost 11.8 ps of setup
(run C50m), so the miss stays listed.

Changes to the checks
---------------------

Flat timing listed 18 unread AHB inputs as unconstrained endpoints. They
drive nothing, so the check now names them in a note and fails on the rest.
With eq_valid's output delay taken out of a copy of the constraints it fails
with ``1 unconstrained endpoints, first eq_valid``.

The top's scan shift simulation had failed all 17 chains. The simulator
compiled the testbench's array of queues, one queue for each chain, so that
every chain's bit went into every queue when the count is not a power of
two (the tile, with two chains, passed). A probe of chain 16 showed the
chain shifting correctly on every edge. The testbench now keeps one queue of
words, one word per edge. With the fix, two entries of chain 16 swapped in
the chain list fail that chain (16 of 17 pass), and a scan input of
``g_feeder[0]`` tied low fails chain 0; on the tile, a cut and a swap each
fail one chain. These bad-input runs were made with the same script and
testbench on the build of run X8, not on that of c27f970.
