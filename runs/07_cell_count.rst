.. ============================================================================
.. 07_cell_count.rst : Cell count of the release netlist by kind
.. ============================================================================

Run 07: cell count of the release netlist
=========================================

The sizing synthesis of run 01 gave 34,074 cells at two lanes, while
sign-off counted 45,898 synthesized cells on the netlist of run 05. Both
netlists were counted by kind with ``scripts/cell_count.py``. The run 01
synthesis (read_slang, ``synth -flatten``, dfflibmap and ``abc -D 8500``
against the slow library) was repeated by that script on the RTL of run 01
and on the frozen RTL of run 05. On the run 01 RTL it gave exactly 34,074
cells, so the repeat matches the record.

The flow's synthesized netlist of run 05 (``1_2_yosys.v``) has 45,906 cells,
eight of them SRAM macros, and ``1_synth.odb`` holds the same 45,906.
Sign-off's ``synth_cells`` of 45,898 is this netlist without the SRAMs, and
its ``logic_cells`` of 43,058 also leaves out the 2,815 buffers and delay
cells and the 25 tie cells.

The table gives the cells by kind. The third column maps the flat run 05
RTL with the flow's ABC script instead of ``abc -D 8500``, which separates
the mapping from the hierarchy.

.. table:: Cells by kind, from scripts/cell_count.py

   ==============  ============  ============  =============  ============
   Kind            Run 01 RTL,   Run 05 RTL,   Run 05 RTL,    Run 05 flow
                   flat          flat          flat, flow     netlist
                                               mapping
   ==============  ============  ============  =============  ============
   SRAM macros     8             8             8              8
   Flops           9,973         10,415        10,415         10,432
   Clock gates     122           130           130            130
   Buffers         3             3             9,852          2,811
   Delay cells     0             0             1              4
   Inverters       846           873           3,182          3,830
   Tie cells       0             0             0              25
   Other logic     23,122        23,133        26,144         28,666
   All cells       34,074        34,562        49,732         45,906
   ==============  ============  ============  =============  ============

The RTL changes between run 01 and the freeze, the registered BIST compare
among them, add 488 cells, almost all of them flops (442) and clock gates
(8). The remaining 11,344 cells come from the flow's synthesis settings:

* ``ABC_AREA = 1`` maps with the flow's area script, which buffers and
  resizes against the 8,511 ps clock, a buf_4 driver and a 6 fF load. On
  the flat RTL this alone adds 9,849 buffers, 2,309 inverters and 3,011
  other logic cells.
* ``SYNTH_HIERARCHICAL = 1`` with ``SYNTH_MINIMUM_KEEP_SIZE = 1000`` keeps
  20 modules and maps each one on its own. Against the flat mapping this
  needs 7,041 fewer buffers, but 648 more inverters and 2,522 more logic
  cells, because nothing is optimized across a module boundary. Each
  module gets its own tie cells (25 in all), and 17 flops stay that flat
  synthesis removes.
* ``REMOVE_ABC_BUFFERS = 1`` acts only after synthesis. The floorplan stage
  removes the 2,815 buffers and delay cells again (``RSZ-0026 Removed 2815
  buffers``), and the repairs of the later stages buffer anew.
* ``SYNTH_MEMORY_MAX_BITS = 8192`` changes nothing, because the synthesis
  log lists no inferred memory.

The specification's size statement and unit table now give the standard
cells of the flow netlist (45,898), with the modules that synthesis kept.
``LANES`` stays at 2, since every lane adds about 3,900 cells and two lanes
are already above 31,000.

Not checked
-----------

No lane count other than two was synthesized with the flow's settings. The
flat mapping with the flow's ABC script left out the flow's list of cells not
to use, and was not placed. The
17 flops that only the hierarchical netlist keeps were not traced to their
registers. Units under 1,000 gate equivalents (history, detection queue, AHB
slave, bridge, BIST controller, hold and synchronizers) are merged into the
top level and have no count of their own.
