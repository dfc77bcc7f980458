Top equivalence proof
=====================

The proof of the top's final netlist against its RTL (``make equivalence-top``)
had ended without an answer on every setup since it was added. It ran on the
routed top in the build folder, whose stage stamps match the sources of commit
25a1d79, with the tiles and the FIFO banks compared at their pins and scan held
off. It now ends with a proof, in the two steps that the tools' notes describe.

Cause
-----

The register search had related no register of the netlist to the RTL at all:
all 16,827 state elements of the netlist (15,782 registers, 1,035 clock gates of
synthesis and the 10 copies below) stood without a partner. The list of unpaired
registers in the report is cut at 256 entries, and the first 256 were bits 0 to
255 of ``u_adc_input.port_sample``. That is why the pending row named them, but
those registers are plain enabled registers loaded from the ADC ports through
buffers, with the same enable and the right port bit at every one of the 1,280.

Of the changes that layout makes to the synthesized netlist, one is made at the
top alone. The top's floorplan gives each place its own copy of a clock gate
whose registers lie apart: ``u_history_gate.u_cell`` has eight copies beside the
feeders (``_feeder0`` to ``_feeder7``), and ``u_write_gate.u_cell`` and
``u_read_gate.u_cell`` have a west copy each. These three gates are written in
the RTL, so the reference holds the originals alone. The runs below show that
the ten copies are the whole cause.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - RTL against the final netlist, as before
     - no answer, no register paired
     - 1,165 s
   * - The same, with both resets held for 8 cycles
     - no answer, budget spent
     - 1,353 s
   * - RTL against the synthesized netlist
     - proven
     - 20 s
   * - Synthesized netlist against the final one
     - no answer, 7,012 registers unpaired, 6,722 of them clocked through the
       copies
     - 173 s
   * - RTL against the final netlist with the ten copies folded into their
       originals
     - proven
     - 24 s
   * - Folded netlist against the final one, register by register, with the
       copies of a gate assumed to start in the same state
     - proven
     - 2 s

Each copy reads the same enable, test enable and clock as its original (traced
through the buffers in the netlist), so the copies change nothing that the
design does.

Fix
---

``make equivalence-top`` now folds the copies into their originals, proves that
netlist against the RTL as before, and proves it against the whole netlist
register by register. Both must pass, and the second assumes that the copies of
a gate start in the same state as their original. The checker's other ways to
take the copies (copies allowed under free registers, clock gates as enables, a
map of the copies as a search hint, the folded netlist as a step of the
synthesis stages, and all registers paired against the RTL) were each tried and
gave no answer or were refused.

.. list-table::
   :header-rows: 1

   * - Run, from an empty equivalence folder
     - Before
     - After
   * - Top, folded netlist against the final one
     - none
     - proven, 2 s
   * - Top, RTL against the netlist
     - no answer, 1,165 s
     - proven, 21 s (32 s for the target)
   * - Tile
     - proven, 21 s
     - proven, 17 s

A copy of the final netlist with one AND2 made an OR2 failed the RTL step with a
difference at ``u_tile5.window[315]`` in frame 132. A copy with the enable of
``u_history_gate.u_cell_feeder4`` taken from another gate failed the copy step,
which named that copy. ``make ci`` now runs the top's proof too.

Not checked here: the pulse and crossing guard stays off at the top, as before,
because its two clocks are asynchronous, and the crossings rest on the
clock-domain check.
