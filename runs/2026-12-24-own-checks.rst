Own checks on the routed levels
===============================

Layout of commit d3dcde6 (run L2)
---------------------------------

The project's own checks ran on the build of commit d3dcde6 (run L2 of
``runs/2026-12-24-top-timing.rst``), made by make at 8 threads from an
empty build folder, each on the final databases, netlists and parasitics of
both levels. The drop check at the timer's default activity and the gated
and SLVT shares ran on the same layout before the machine was replaced; the
rebuild gave both GDS byte for byte.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - Flat timing, slow corner, func and shift
     - pass
     - setup +8.2 ps (shift +564.5 ps), hold +21.1 ps, skew 53.3 ps,
       insertion 435.2 ps, no flop off the 386.9 ps target, banks 98.6 ps
       early
   * - Flat timing, fast corner, func and shift
     - pass
     - setup +147.9 ps (shift +649.7 ps), hold +2.8 ps, skew 25.9 ps
   * - Route check (``make check-route``)
     - pass
     - top: 0 violations, 0 unrouted nets, final setup +1.04 ps and hold
       +21.06 ps at the slow corner, hold +1.64 ps at the fast corner
   * - Static drop at the workload's activity (``make ir-drop-workload``)
     - fail
     - tile 0.711% VDD, 0.669% VSS (share 0.8%); top 1.444%, 1.742% (share
       1.7%); both levels 2.154%, 2.411% (limit 2.5%)
   * - Static drop at the timer's default activity (``make ir-drop``)
     - fail
     - tile 2.30%, 1.79%; top 1.726%, 2.358%; both levels 4.03%, 4.15%
   * - Power ratios (TT, 25 C)
     - pass
     - idle 0.92%, 24 lanes 78.2%; tiles 39.8 mW each at the workload
   * - Gated flops and SLVT share
     - pass
     - 98.83% of flops gated, 12.14% SLVT cells; tile utilization 77.5%,
       top 68.2% on the routed databases
   * - Tile scan shift, tile equivalence, four-state run
     - pass
     - 2 of 2 chains; proven in 21 s; no unknown control output
   * - Top scan shift, top equivalence
     - not run
     - last run on commit c27f970 (17 of 17 chains; no answer)

The drop at the workload's activity takes the power on which sign-off's own
drop check rests: the tiles at their own workload power and the top's cells
at the activity that the power ratios' gate-level simulation writes. The
figure at the timer's default activity counts 109.6 mW per tile against
39.2 mW, and stays reported.

Layout of commit c27f970 (run C50n)
-----------------------------------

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
~~~~~~~~~~~~~~~~~~~~~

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
