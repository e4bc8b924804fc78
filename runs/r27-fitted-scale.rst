Run r27: repair after the tree on wires scaled by the extraction fit
===================================================================

Runs r20 and r23 repaired slew, capacitance and setup after the tree on
signal wires whose unit resistance and capacitance were both scaled by a
trial factor of 1.5 (``runs/r20-scaled-repair.rst``). Run r27 uses factors
fitted to extraction instead: on run r22's routed database, extraction gave
the signal nets of 4 fF and more 1.59 times the placement estimate's wire
resistance and 1.06 times its capacitance, as ratios of sums over 18,036
nets (``scripts/wire_scale_fit.tcl`` writes the placement estimate of a
routed database as SPEF, ``scripts/wire_scale_fit.py`` compares it with the
extracted SPEF; over the 39,795 nets of 1 fF and more the ratios were 1.72
and 1.05, over the 2,249 nets of 16 fF and more 1.27 and 1.01). The trial
used 1.6 and 1.05 on branch ``fitted`` (not on main), from run r22's
stitched database at three threads, beside run r26.

Result
------

.. list-table::
   :header-rows: 1

   * - Step
     - Run r27, fitted scale (R 1.6, C 1.05), three threads
     - Run r23, trial scale (1.5, 1.5), three threads
     - Run r22, unscaled, twelve threads
   * - stitched design on the stage's wires
     - -113.8 ps, TNS -11.47 ns
     - \-
     - -84.1 ps, TNS -5.67 ns
   * - setup repair on the scaled wires
     - +8.4 ps
     - \-
     - +22.3 ps
   * - end of the stage (unscaled estimate)
     - +39.5 ps, hold +3.1 ps, 148,037 cells, no pin over either limit;
       84 minutes
     - +24.7 ps, hold -1.2 ps, 149,612 cells; 84 minutes
     - +22.2 ps, hold +3.1 ps, 147,800 cells; 16 minutes
   * - first full global route
     - -97.3 ps, TNS -0.62 ns, hold -12.1 ps; 2,386 pins over the slew
       limit, 8 over capacitance
     - -142.3 ps, TNS -0.33 ns, hold -15.7 ps; 693 pins over the slew limit
     - -174.8 ps, TNS -1.89 ns, hold -12.6 ps
   * - round 1 setup repair
     - +13.6 ps, then 186 endpoints short of hold
     - \-
     - -2.0 ps on one endpoint, then 194 short of hold

The global-route process ended during the first round's hold repair, at
about 22:25, with no error in its log and without the run's memory guard
acting, while run r26's sign-off command, its views and own checks, and
trial t28 shared the machine's memory. The cause was not established; the
kernel's out-of-memory handling is the likely one. So the end of the global
route, where runs r22 and r23 are compared, was not reached.

Reading
-------

Scaled by the fit, the repair after the tree gave the first global route 45
to 77 ps more setup slack than the trial scale and main's flow (the thread
count alone moved the first route by 16 ps in runs r17 and r19). It left
3.4 times the slew misses of the trial scale there, though, since the fit
scales the capacitance by 1.05 only. Those misses are counted on the global
route's own estimate, not on extraction, and neither scaled run has been
routed in detail, so which capacitance factor serves the sign-off slew is
not known. The fitted repair is not on main. The next trial is the fitted
resistance with the trial capacitance factor, judged at global route and
then routed.
