Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) in functional mode, hold at the fast corner. A dash is a
figure that the run did not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - ``8a1cf27``
     - synthesis, ``SLOTS`` 3 to 5
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15,518 (``SLOTS`` 3)
     - r01-slots.rst
   * - r02
     - before ``bb45b50``
     - detailed placement, failed
     - -992 (before legalization)
     - -1,173
     - \-
     - \-
     - \-
     - 21,652 with scan
     - r02-first-placement.rst
   * - r03
     - ``bb45b50``
     - detailed placement, legal
     - -590
     - -623
     - -8.4 (before the clock tree)
     - \-
     - \-
     - 30,075 with buffers
     - r03-legal-placement.rst
   * - r04
     - ``bb45b50``
     - clock tree built, repair stopped
     - -716
     - -898
     - -208
     - \-
     - \-
     - \-
     - r04-clock-tree.rst
