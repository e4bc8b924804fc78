Run r01: slot count
===================

The slot count sets the size of the resolver and the number of extraction
slots. Each value was synthesized flat with the flow's synthesis stage
(``flow/synth.tcl``, SS, LVT, ABC for delay) on the RTL of commit ``8a1cf27``
with only the ``SLOTS`` default changed, and the testbench's workload and
latency runs were simulated for 3 and 4.

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - Cells
     - Area with macros (um2)
     - Workload (Gb/s)
     - Worst latency (cycles)
   * - 3
     - 120,952
     - 26,307
     - 214.5
     - 15
   * - 4
     - 126,197
     - 27,014
     - 214.9
     - 15
   * - 5
     - 131,327
     - 27,683
     - not simulated
     - not simulated

Three slots come nearest the estimate of 50,000 placed cells and keep the
workload above 200 Gb/s, and the resolver loop is two gate levels shallower
than with four (17 against 19 levels in a mapped netlist before placement).
``SLOTS`` is therefore 3.

Every value is far above the estimate. The position decoder alone maps to
about 54,000 cells, because each of its 32 cells sizes its own frame with
14-bit adders and comparisons against the packet end. That is the first place
to look for area.
