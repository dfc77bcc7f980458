Closing run
===========

The closing run is ``make signoff SIGNOFF_RECORD=--record`` from a clean
checkout of commit 0a530d4 with an empty build folder, on 8 threads, with
the sign-off command's own lock copy beside the checkout. It rebuilt both
levels from the RTL, ran the sign-off command on the tile and then on the
top, wrote their figures to ``runs/signoff.csv``, and ran the project's own
checks. It took 72 minutes.

Verdicts
--------

::

    SIGNOFF PASS resampler_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF OPEN resampler (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

The top's open item is the static drop (``resampler:ir`` in
``signoff/pending``): sign-off reads 3.28% on VDD (23.0 mV) and 2.27% on VSS
(15.9 mV), both at g_bank[37]'s pin node, 1.2 mV at the tiles' pins, and
1.60% on VDD and 1.83% on VSS at its worst standard cells, 38 cells between
the bank columns at x 399 um, y 81.5 um standing over 1.7% on VSS. Each bank
counts at its Liberty power, 7.2 mW at the workload. The record check is not
applicable, since the run wrote the new record.

The top's GDS (SHA-256 3a5f4a5f8fa77510...) and the tile's (a3f8bfe4859c5d9b...)
are byte for byte those that make built in the working build of the same
commit.

Worst paths
-----------

The three worst paths of each mode, corner and check, from the top's
sign-off timing reports (slack in ps).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack
     - Start point
     - End point
   * - func
     - SS
     - setup
     - +43.5
     - ``u_tile6``
     - ``u_rotator.fine_lane[1420]$_DFFE_PP_``
   * - func
     - SS
     - setup
     - +47.1
     - ``u_tile0``
     - ``u_rotator.fine_lane[197]$_DFFE_PP_``
   * - func
     - SS
     - setup
     - +48.6
     - ``u_tile6``
     - ``u_rotator.fine_lane[1340]$_DFFE_PP_``
   * - func
     - SS
     - hold
     - +27.9
     - ``adc_valid``
     - ``clockgate$_47``
   * - func
     - SS
     - hold
     - +28.8
     - ``adc_valid``
     - ``clockgate$_45``
   * - func
     - SS
     - hold
     - +28.8
     - ``adc_valid``
     - ``clockgate$_46``
   * - func
     - TT
     - setup
     - +142.4
     - ``eq_ready``
     - ``g_bank[27].u_bank.u_ram``
   * - func
     - TT
     - setup
     - +143.7
     - ``adc_valid``
     - ``u_adc_input.port_correction[14]$_DFFE_PP_``
   * - func
     - TT
     - setup
     - +144.2
     - ``eq_ready``
     - ``g_bank[5].u_bank.u_ram``
   * - func
     - TT
     - hold
     - +18.1
     - ``adc_valid``
     - ``clockgate$_47``
   * - func
     - TT
     - hold
     - +19.0
     - ``adc_valid``
     - ``clockgate$_45``
   * - func
     - TT
     - hold
     - +19.0
     - ``adc_valid``
     - ``clockgate$_46``
   * - func
     - FF
     - setup
     - +180.6
     - ``adc_valid``
     - ``clockgate$_77``
   * - func
     - FF
     - setup
     - +181.1
     - ``adc_valid``
     - ``clockgate$_76``
   * - func
     - FF
     - setup
     - +181.2
     - ``adc_valid``
     - ``clockgate$_74``
   * - func
     - FF
     - hold
     - +9.9
     - ``adc_xi[187]``
     - ``u_adc_input.port_sample[739]$_DFFE_PP_``
   * - func
     - FF
     - hold
     - +9.9
     - ``adc_yi[220]``
     - ``u_adc_input.port_sample[884]$_DFFE_PP_``
   * - func
     - FF
     - hold
     - +10.3
     - ``adc_xi[212]``
     - ``u_adc_input.port_sample[836]$_DFFE_PP_``
   * - shift
     - SS
     - setup
     - +579.3
     - ``u_control.u_register_sender.held_data[0]$_DFFE_PP_``
     - ``u_control.u_register_receiver.data[0]$_DFFE_PP_``
   * - shift
     - SS
     - setup
     - +582.4
     - ``u_control.u_register_sender.held_data[4]$_DFFE_PP_``
     - ``u_control.u_register_receiver.data[4]$_DFFE_PP_``
   * - shift
     - SS
     - setup
     - +583.6
     - ``u_control.u_register_sender.held_data[7]$_DFFE_PP_``
     - ``u_control.u_register_receiver.data[7]$_DFFE_PP_``
   * - shift
     - SS
     - hold
     - +27.9
     - ``adc_valid``
     - ``clockgate$_47``
   * - shift
     - SS
     - hold
     - +28.8
     - ``adc_valid``
     - ``clockgate$_45``
   * - shift
     - SS
     - hold
     - +28.8
     - ``adc_valid``
     - ``clockgate$_46``
   * - shift
     - TT
     - setup
     - +630.7
     - ``u_control.u_register_sender.held_data[0]$_DFFE_PP_``
     - ``u_control.u_register_receiver.data[0]$_DFFE_PP_``
   * - shift
     - TT
     - setup
     - +632.5
     - ``u_control.u_register_sender.held_data[4]$_DFFE_PP_``
     - ``u_control.u_register_receiver.data[4]$_DFFE_PP_``
   * - shift
     - TT
     - setup
     - +633.3
     - ``u_control.u_register_sender.held_data[7]$_DFFE_PP_``
     - ``u_control.u_register_receiver.data[7]$_DFFE_PP_``
   * - shift
     - TT
     - hold
     - +18.1
     - ``adc_valid``
     - ``clockgate$_47``
   * - shift
     - TT
     - hold
     - +19.0
     - ``adc_valid``
     - ``clockgate$_45``
   * - shift
     - TT
     - hold
     - +19.0
     - ``adc_valid``
     - ``clockgate$_46``
   * - shift
     - FF
     - setup
     - +656.1
     - ``u_control.u_register_sender.held_data[0]$_DFFE_PP_``
     - ``u_control.u_register_receiver.data[0]$_DFFE_PP_``
   * - shift
     - FF
     - setup
     - +657.6
     - ``u_control.u_register_sender.held_data[4]$_DFFE_PP_``
     - ``u_control.u_register_receiver.data[4]$_DFFE_PP_``
   * - shift
     - FF
     - setup
     - +658.0
     - ``u_control.u_register_sender.held_data[2]$_DFFE_PP_``
     - ``u_control.u_register_receiver.data[2]$_DFFE_PP_``
   * - shift
     - FF
     - hold
     - +9.9
     - ``adc_xi[187]``
     - ``u_adc_input.port_sample[739]$_DFFE_PP_``
   * - shift
     - FF
     - hold
     - +9.9
     - ``adc_yi[220]``
     - ``u_adc_input.port_sample[884]$_DFFE_PP_``
   * - shift
     - FF
     - hold
     - +10.3
     - ``adc_xi[212]``
     - ``u_adc_input.port_sample[836]$_DFFE_PP_``

The tile's worst setup slack is +25.3 ps and its worst hold slack +5.0 ps,
over both modes and all corners.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state run, operand hold test, scan input proof
     - pass, pass, pass
   * - Scan shift
     - tile 2 of 2 chains, top 17 of 17 chains (2,704 to 2,706 flops each,
       87 in the fabric chain)
   * - Equivalence
     - tile proven; top proven in two steps round the clock-gate copies
   * - Flat timing, slow corner
     - func setup +22.2 ps, hold +26.8 ps; skew 45.1 ps, insertion 458.0 ps,
       no flop off the 409.1 ps target, banks 85.0 ps early; shift passes
   * - Flat timing, fast corner
     - func hold +4.8 ps, setup +173.9 ps; skew 33.4 ps; shift passes
   * - Layout shares
     - 98.83% of flops gated, 17.44% SLVT cells across both levels
   * - Drop at the timer's default activity
     - **FAIL**: tile 2.138% VDD and 1.642% VSS (share 0.8%), top 1.318% and
       1.595%, both levels 3.456% and 3.236% (listed)
   * - Power ratios
     - idle 0.99%, partial 78.40%, pass
   * - Drop at the workload's activity, banks at 1.5 mW
     - **FAIL**: tile 0.679% and 0.656% (pass), top 1.239% and 1.876% (VSS
       over 1.7%, at the rotator's cells, x 378 um), both levels 1.917% and
       2.531% (listed)
   * - Hand-off views' checks
     - **FAIL** in the run: the top's Liberty keeps the setup of the scan_in
       ports into the tiles, which the layout's functional constraints drop,
       and the check counted those 16 figures as misses. The check now
       takes such ports by name (commit after 0a530d4); on the same layout
       it passes with 5,993 figures within 2 ps and the views read into a
       parent. The hand-off views are unchanged.

``make signoff`` ended with exit status 2, from the two drop checks and
the hand-off check in the run.

Against the previous run
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - L2, commit d3dcde6
     - Closing run, commit 0a530d4
   * - Top die
     - 440.640 x 220.320 um (97,082 um2)
     - 439.560 x 219.780 um (96,606.5 um2)
   * - Tile die
     - 307.476 x 21.870 um
     - 307.476 x 21.870 um
   * - Top cells after the hold round
     - 100,064
     - 94,631
   * - Tile cells, routed
     - 35,183
     - 32,898
   * - Tile sign-off
     - PASS, setup +16.9 ps, hold +8.9 ps, 38.0 mW
     - PASS, setup +25.3 ps, hold +5.0 ps, 37.3 mW
   * - Top sign-off
     - OPEN (ir), setup +15.6 ps, hold +0.9 ps
     - OPEN (ir), 29 passed; setup +43.5 ps, hold +9.9 ps; 697.3 mW
   * - Top drop in sign-off, VDD and VSS
     - 6.57% at u_tile0's pin, 4.38% at g_bank[39] (banks at 7.2 + 1.5 mW)
     - 3.28% and 2.27%, both at g_bank[37] (banks at 7.2 mW)
   * - Global routing overflow, top and tile
     - 35 and 2,466 tracks against the layer reserves
     - 0 and 0
   * - Top equivalence
     - no answer
     - proven

What changed between the two, with the cause of each change, is in the
commit messages from d3dcde6 to 0a530d4 and in ``runs/2026-12-24-top-drop.rst``,
``runs/2026-12-24-cell-growth.rst``, ``runs/2026-12-24-route-overflow.rst``
and ``runs/2026-12-24-top-equivalence.rst``.
