Closing run
===========

The closing run is ``make signoff SIGNOFF_RECORD=--record`` from a clean
checkout of commit c1442fb with an empty build folder, on 8 threads, with
the sign-off command's own lock copy beside the checkout. It rebuilt both
levels from the RTL, ran the sign-off command on the tile and then on the
top, wrote their figures to ``runs/signoff.csv``, and ran the project's own
checks. It took 68 minutes. It replaces the closing run of commit
0a530d4 (``runs/2026-12-24-closing.rst``).

Verdicts
--------

::

    SIGNOFF PASS resampler_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF OPEN resampler (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

The top's open item is the static drop (``resampler:ir`` in
``signoff/pending``, a row that starts with 'tool:'). Sign-off counts each
bank at its Liberty power, 7.2 mW at the workload, where the specification's
drop estimate takes 1.5 mW for each SRAM macro, and reads 3.28% on VDD
(22.9 mV) and 2.27% on VSS (15.9 mV), both at g_bank[37]'s pin node. Read
from its ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, its worst
standard cells stand at 1.396% on VDD (clkbuf_0__020055_, x 431.0 um, y 3.5
um) and 1.384% on VSS (clkbuf_0__020140_, x 398.3 um, y 82.6 um), no standard
cell over 1.7%, and the tiles' pin nodes at 1.2 mV and 1.0 mV. The project's
own check at the workload's activity with each bank at 1.5 mW stands in
(below). The record check is not applicable, since the run wrote the new
record.

The top's GDS (SHA-256 93f3180896f2d4c3...) and the tile's (a3f8bfe4859c5d9b...)
are byte for byte those that make built in the working build of the same
commit (run M30).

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
     - +18.6
     - ``adc_valid``
     - ``u_adc_input.port_correction[9]$_DFFE_PP_``
   * - func
     - SS
     - setup
     - +23.2
     - ``adc_valid``
     - ``u_adc_input.port_correction[11]$_DFFE_PP_``
   * - func
     - SS
     - setup
     - +23.8
     - ``eq_ready``
     - ``g_bank[31].u_bank.u_ram``
   * - func
     - SS
     - hold
     - +25.3
     - ``u_history.history_word[1249]$_DFFE_PP_``
     - ``u_history.window_word[984]$_DFFE_PP_``
   * - func
     - SS
     - hold
     - +25.9
     - ``u_write_control.full_enable[10]$_DFF_P_``
     - ``u_write_control.group_enable[2]$_DFF_P_``
   * - func
     - SS
     - hold
     - +26.9
     - ``u_phase.threshold[282]$_DFFE_PP_``
     - ``u_phase.step_part[248]$_DFF_P_``
   * - func
     - TT
     - setup
     - +107.8
     - ``adc_valid``
     - ``u_adc_input.port_correction[9]$_DFFE_PP_``
   * - func
     - TT
     - setup
     - +111.2
     - ``adc_valid``
     - ``u_adc_input.port_correction[11]$_DFFE_PP_``
   * - func
     - TT
     - setup
     - +113.6
     - ``eq_ready``
     - ``g_bank[35].u_bank.u_ram``
   * - func
     - TT
     - hold
     - +13.6
     - ``u_write_control.full_enable[10]$_DFF_P_``
     - ``u_write_control.group_enable[2]$_DFF_P_``
   * - func
     - TT
     - hold
     - +13.9
     - ``u_phase.threshold[282]$_DFFE_PP_``
     - ``u_phase.step_part[248]$_DFF_P_``
   * - func
     - TT
     - hold
     - +15.0
     - ``u_read_output.output_data[706]$_DFFE_PP_``
     - ``u_read_output.output_data[756]$_DFFE_PP_``
   * - func
     - FF
     - setup
     - +155.9
     - ``adc_valid``
     - ``u_adc_input.port_correction[9]$_DFFE_PP_``
   * - func
     - FF
     - setup
     - +156.6
     - ``adc_valid``
     - ``u_adc_input.port_correction[11]$_DFFE_PP_``
   * - func
     - FF
     - setup
     - +158.9
     - ``adc_valid``
     - ``u_adc_input.port_correction[10]$_DFFE_PP_``
   * - func
     - FF
     - hold
     - +4.0
     - ``u_adc_input.port_sample[1125]$_DFFE_PP_``
     - ``u_history.history_word[1125]$_DFFE_PP_``
   * - func
     - FF
     - hold
     - +4.3
     - ``u_adc_input.port_sample[1169]$_DFFE_PP_``
     - ``u_history.history_word[1169]$_DFFE_PP_``
   * - func
     - FF
     - hold
     - +5.1
     - ``u_adc_input.port_sample[1141]$_DFFE_PP_``
     - ``u_history.history_word[1141]$_DFFE_PP_``
   * - shift
     - SS
     - setup
     - +532.9
     - ``u_control.u_core_reset_sync.q$_DFF_P_``
     - ``u_control.u_core_reset_fabric_sync.meta$_DFF_P_``
   * - shift
     - SS
     - setup
     - +578.9
     - ``u_control.u_register_sender.held_data[3]$_DFFE_PP_``
     - ``u_control.u_register_receiver.data[3]$_DFFE_PP_``
   * - shift
     - SS
     - setup
     - +581.1
     - ``u_control.u_register_sender.held_data[4]$_DFFE_PP_``
     - ``u_control.u_register_receiver.data[4]$_DFFE_PP_``
   * - shift
     - SS
     - hold
     - +25.3
     - ``u_history.history_word[1249]$_DFFE_PP_``
     - ``u_history.window_word[984]$_DFFE_PP_``
   * - shift
     - SS
     - hold
     - +25.9
     - ``u_write_control.full_enable[10]$_DFF_P_``
     - ``u_write_control.group_enable[2]$_DFF_P_``
   * - shift
     - SS
     - hold
     - +26.9
     - ``u_phase.threshold[282]$_DFFE_PP_``
     - ``u_phase.step_part[248]$_DFF_P_``
   * - shift
     - TT
     - setup
     - +593.1
     - ``u_control.u_core_reset_sync.q$_DFF_P_``
     - ``u_control.u_core_reset_fabric_sync.meta$_DFF_P_``
   * - shift
     - TT
     - setup
     - +629.4
     - ``u_control.u_register_sender.held_data[3]$_DFFE_PP_``
     - ``u_control.u_register_receiver.data[3]$_DFFE_PP_``
   * - shift
     - TT
     - setup
     - +630.4
     - ``u_control.u_register_sender.held_data[4]$_DFFE_PP_``
     - ``u_control.u_register_receiver.data[4]$_DFFE_PP_``
   * - shift
     - TT
     - hold
     - +13.6
     - ``u_write_control.full_enable[10]$_DFF_P_``
     - ``u_write_control.group_enable[2]$_DFF_P_``
   * - shift
     - TT
     - hold
     - +13.9
     - ``u_phase.threshold[282]$_DFFE_PP_``
     - ``u_phase.step_part[248]$_DFF_P_``
   * - shift
     - TT
     - hold
     - +15.0
     - ``u_read_output.output_data[706]$_DFFE_PP_``
     - ``u_read_output.output_data[756]$_DFFE_PP_``
   * - shift
     - FF
     - setup
     - +625.0
     - ``u_control.u_core_reset_sync.q$_DFF_P_``
     - ``u_control.u_core_reset_fabric_sync.meta$_DFF_P_``
   * - shift
     - FF
     - setup
     - +654.8
     - ``u_control.u_register_sender.held_data[3]$_DFFE_PP_``
     - ``u_control.u_register_receiver.data[3]$_DFFE_PP_``
   * - shift
     - FF
     - setup
     - +655.5
     - ``u_control.u_register_sender.held_data[4]$_DFFE_PP_``
     - ``u_control.u_register_receiver.data[4]$_DFFE_PP_``
   * - shift
     - FF
     - hold
     - +4.0
     - ``u_adc_input.port_sample[1125]$_DFFE_PP_``
     - ``u_history.history_word[1125]$_DFFE_PP_``
   * - shift
     - FF
     - hold
     - +4.3
     - ``u_adc_input.port_sample[1169]$_DFFE_PP_``
     - ``u_history.history_word[1169]$_DFFE_PP_``
   * - shift
     - FF
     - hold
     - +5.1
     - ``u_adc_input.port_sample[1141]$_DFFE_PP_``
     - ``u_history.history_word[1141]$_DFFE_PP_``


The tile's worst setup slack is +25.3 ps and its worst hold slack +5.0 ps,
over both modes and all corners.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state run, operand hold test, scan input proof
     - pass, pass (0 misses in 22,939 tile and 297,592 top operand-group
       cycles), pass
   * - Scan shift, the top alone on the machine
     - tile 2 of 2 chains, top 17 of 17 chains (2,704 to 2,706 flops each,
       87 in the fabric chain)
   * - Equivalence
     - tile proven; top proven in two steps round the clock-gate copies
   * - Flat timing, slow corner
     - func setup +16.8 ps, hold +23.4 ps; skew 55.0 ps, insertion 456.4 ps,
       no flop off the 396.5 ps target, banks 80.3 ps early; shift passes;
       no unconstrained endpoint
   * - Flat timing, fast corner
     - func hold +4.7 ps, setup +159.0 ps; skew 31.8 ps; shift passes
   * - Layout shares
     - 98.83% of flops gated, 17.32% SLVT cells across both levels
   * - Drop at the timer's default activity
     - **FAIL**: tile 2.138% VDD and 1.642% VSS (share 0.8%), top 0.843%
       and 1.022% (pass), both levels 2.981% and 2.663% (listed)
   * - Power ratios
     - idle 1.04%, partial 78.45%, pass
   * - Drop at the workload's activity, banks at 1.5 mW
     - pass: tile 0.679% and 0.656%, top 0.822% and 0.986%, both levels
       1.501% and 1.642%
   * - Hand-off views' checks
     - pass: 5,993 figures of the top's Liberty within 2 ps of the routed
       top (largest +0.89 ps), the LEF and Liberty read into a parent

``make signoff`` ended with exit status 2, from the drop check at the
timer's default activity alone.

Against the previous run
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closing run of commit 0a530d4
     - Closing run of commit c1442fb
   * - Top M5 straps, each net
     - every 5.4 um
     - every 2.7 um, clear of the tiles' M7 straps
   * - Top cells after the hold round
     - 94,631
     - 97,908
   * - Tile sign-off
     - PASS, setup +25.3 ps, hold +5.0 ps, 37.3 mW
     - PASS, setup +25.3 ps, hold +5.0 ps, 37.3 mW (the same layout)
   * - Top sign-off
     - OPEN (ir), 29 passed; setup +43.5 ps, hold +9.9 ps; 697.3 mW
     - OPEN (ir), 29 passed; setup +18.6 ps, hold +4.0 ps; 699.8 mW
   * - Top drop in sign-off, VDD and VSS
     - 3.28% and 2.27% at g_bank[37]; worst cells 1.60% and 1.83%, 38
       cells over 1.7%
     - 3.28% and 2.27% at g_bank[37]; worst cells 1.40% and 1.38%, none
       over 1.7%
   * - Own drop check at the workload, top VDD and VSS
     - 1.239% and 1.876% (fail)
     - 0.822% and 0.986% (pass)
   * - Flat timing, slow func setup and hold; fast hold
     - +22.2, +26.8; +4.8 ps
     - +16.8, +23.4; +4.7 ps

Setup at the top fell from +43.5 to +18.6 ps: the denser M5 straps take
routing room, and the hold rounds now keep the setup they see at the slow
corner (the first layout with the denser straps read -12.1 ps in sign-off,
run M27). The changes, with the cause of each, are in the commit messages
from f4250a3 to c1442fb and in ``runs/2026-12-24-top-drop.rst``.
