Run r34: the mended pipeline enables and reset handshakes
=========================================================

Commit ``6f0771d`` mends three faults of the RTL and lays the block out
again from synthesis:

- Every stage ahead of the resolver's working register (input register,
  look-ahead, the three decoder stages and the skid) moved on one shared
  enable, so an idle input cycle or a beat dropped for a missing ``in_sop``
  that entered behind a held beat stayed in the pipeline, delayed every
  later beat (latency 18 where the issue rules give 13 to 17) and pulled
  ``in_ready`` low while the stages held only the held beat. Each stage now
  takes the beat behind it while it or a later stage is empty, with enables
  from registered valid bits.
- The first configuration load after ``rst_n`` could be a transfer begun
  while the ``clk`` domain was still in reset, or a request level that ring
  flip-flops powered up with, so a write made during the reset applied
  late and ``in_ready`` could open with ``ring_clk`` stopped. A reset status
  handshake now reports every ``clk`` reset to the ring node, which starts
  the first load once the status falls; the ``clk`` side takes only a
  request that it has seen low after its reset.
- A ``clk`` reset shorter than a ``ring_clk`` period could go unseen by the
  ring node, so a snapshot in progress completed with the cleared counter.
  The same held status now fails it.

The testbench's ``latency``, ``reset`` and ``ring`` runs gained checks of
each fault, which fail on the RTL of ``91f5cd8`` (latency 18 against 17 to
13 behind a held beat of six PINGs, ``in_ready`` low for 2 to 5 cycles with
one beat waiting, counter 0x0f one short, PINGs of the first packets after
a reset parsed with the old ``ENABLE``, ``in_ready`` rising with
``ring_clk`` stopped, FETCH OK with 0 after a short reset) and pass on
``6f0771d``. The power-up check with ``ring_clk`` never toggling passes on
both, because Verilator starts the flip-flops at zero; run by hand from an
all-ones start it fails on ``91f5cd8``.

The detailed route of the same commit also raises the clock trunk rule's
spacing on M6 and M7 to the LEF's 72 nm for the drawn width of 96 nm
(``084edc4``), where run r33's patch left eight wires 64 nm from the
trunk.

Run r34 is ``make -k -j3 signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` in
a fresh clone of ``6f0771d`` with an empty build folder, started at 17:57.
At 18:10 the clone was brought to ``c112537``, which removes the pending
row of the routing check and adds a paragraph to the plan; no stage reads
either file. CI trials ran beside it: ``6f0771d`` failed in
``fourstate-netlist`` (``in_ready`` unknown from 15 cycles after the
release on the synthesized netlist), which commit ``2a5e5f7`` mends in the
ring node; ``2a5e5f7`` passed (1,189 s). Run r34's layout is therefore of
``6f0771d``'s RTL, without that mend.

Stages
------

At twelve threads, beside a CI trial until 19:10.

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Run r34
     - Run r33
   * - synthesis, floorplan, scan, grid
     - 18:01
     - 118,105 cells, 24,944 flip-flops
     - 118,224 cells
   * - global and detailed placement
     - 18:21
     - +35.0 ps, hold -8.4 ps, 135,878 cells
     - 136,046 cells
   * - clock tree, stitch, repair after the tree
     - 18:42
     - stitched -72.2 ps; +24.8 ps, hold -0.6 ps
     - stitched -85.6 ps; +24.9 ps, hold -2.5 ps
   * - global route
     - 19:09
     - +8.7 ps, TNS 0, hold -15.7 ps, 149,196 cells
     - -2.4 ps, TNS -2.4 ps, hold -16.0 ps, 149,730 cells
   * - detailed route
     - 20:21
     - clean after thirteen passes (67,978 / 19,422 / 18,180 / 1,759 / 521
       / 177 / 92 / 19 / 15 / 15 / 5 / 5 / 0), 1 h 6 min in the router,
       peak 28.1 GB
     - clean after fourteen passes (67,243 / ... / 0), 1 h 2 min
   * - ``route-eco``
     - 20:35
     - extracted -47.1 ps, TNS -0.56 ns, hold -15.9 ps; 1,650 swaps (1,525
       for hold in seven rounds); -7.9 ps, TNS -13.3 ps, hold -3.7 ps
     - extracted -44.9 ps, hold -14.1 ps; 1,913 swaps; -14.3 ps, hold
       -2.1 ps
   * - ``route-patch``, repair and legalization
     - 20:53
     - 33 pins over the slew limit to none; setup +3.3 ps and hold +2.0 ps
       on the repair's estimate; 94 new cells, 8 changed in outline, 3
       moved to a twin; wires off 111 nets, 94 nets new
     - 73 pins to none; 103 new cells
   * - ``route-patch``, attempt 1
     - 21:12
     - pin access and a first pass of 2,319 violations, then stopped in
       the second pass: ``[ERROR DRT-1231] Pin
       u_queue_ctl.gen_buffer\[1\].entry\[55\]$_DFF_P_/SI does not have
       access point``
     - stopped by DRT-1231 on a resolver skid register's scan input
   * - ``route-patch``, attempt 2
     - 21:41
     - that pin's net cleared as well, 206 nets routed globally without
       overflow; clean after seven passes (2,319 / 320 / 123 / 13 / 6 / 6 /
       0), 20 min 15 s in the router, peak 29.4 GB; extracted -44.0 ps,
       TNS -377.5 ps, hold +1.9 ps, no pin over the slew or capacitance
       limit
     - clean after seven passes; extracted -2.8 ps, TNS -5.2 ps, hold
       +0.7 ps
   * - ``route-trim``
     - 21:48
     - 165 swaps, 3 cells slowed for hold; extracted -44.1 ps, TNS -158.8
       ps on 10 endpoints, hold +2.0 ps
     - +1.5 ps, TNS 0, hold +2.0 ps
   * - final database, GDS
     - 21:49
     - 149,290 cells; GDS written without errors, 3 h 52 min after the start
     - 3 h 36 min

The figures up to the global route match run r33's closely, with the
global route 11.1 ps better (+8.7 ps). The detailed route with the trunk's
neighbours held to 72 nm ended clean in thirteen passes, in about the time
of run r33's. The patch's route stopped once more on a pin without an
access point, this time the scan input of a control queue register, and
cost 29 minutes before its second attempt.

The patch lost the run's timing. Its repair estimated +3.3 ps, the
extracted route after it gave -44.0 ps, and ``route-trim``'s swaps left
-44.1 ps on ten endpoints, all in the resolver's carried-state loop. The
worst path runs from ``u_resolver.state_position[0]`` to
``u_resolver.state_length[11]`` (report of ``trimmed.odb`` with its SPEF at
SS, not part of the flow):

.. code-block:: text

     5    7.7   24.0   78.1  622.2 v load_slew8793/Y (BUFx24_ASAP7_75t_SL)
    33   41.7   19.3   33.4  655.7 v wire8792/Y (BUFx24_ASAP7_75t_SL)
     1   11.1   61.7  140.5  796.2 v _175782_/Y (OA222x2_ASAP7_75t_SL)
     1   10.1   33.4   57.9  854.0 v _175783_/Y (AND3x4_ASAP7_75t_SL)
    ...
                            1416.5   data arrival time
                            1372.4   data required time
                             -44.1   slack (VIOLATED)

The same path read on ``eco.odb`` with its SPEF, and the extracted
capacitance of each of its nets in the two SPEF files, show where the time
went. The cells and the clock arrivals are the same in both databases, and
every net of the path keeps its capacitance within 0.1 fF except
``net8792``, the resolver's select net that ``wire8792`` drives to 33
pins, whose capacitance changed (23.7 fF before, 22.5 fF after), so the
patch routed it again; its branch to ``_175782_/C1`` now arrives with a slew
of 170.8 ps after 56.4 ps of wire:

.. code-block:: text

    v wire8792/Y (BUFx24_ASAP7_75t_SL)     33   41.7   19.3   30.2  655.7
    v _175782_/C1 (OA222x2_ASAP7_75t_SL)           170.8   56.4  712.1
    v _175782_/Y (OA222x2_ASAP7_75t_SL)      1   11.1   61.7   84.1  796.2

The OA222 then takes 84.1 ps on that slow edge. The patch's repair timed
the net on its estimate before routing, so it did not see the new
branch. Why the patch's route gave that branch so much resistance (a long
detour or a thin layer) has not been looked at; every cell on the path is
already at the fastest threshold voltage, so swaps cannot recover it.

Sign-off and own checks
-----------------------

The sign-off command (``signoff run`` with ``--record``) started at 21:49
beside the views and the own checks; its checkout lists no pending row for
routing or slack. It was stopped before it gave a verdict, so run r34
has none. Own checks on the final database (``make
signoff-checks``), as far as they had run when recorded:

- ``slvt-share``: pass, 4.37% of 141,481 placed cells.
- ``clock-check``: pass at SS; port registers within 35.0 ps of the mean
  (clk, skew 66.2 ps, insertion 406.1 to 472.3 ps) and 1.9 ps (ring_clk).
- ``scan-shift``: pass, 70 chains, 26,156 bits compared.
- ``fourstate``: pass on the RTL, fail on the synthesized netlist
  (``in_ready`` unknown after the release), which commit ``2a5e5f7`` mends
  in the ring node after this run's checkout; ``fourstate-netlist`` of
  ``2a5e5f7`` passes (CI trial).
- ``rc-correlation``: fail, 71.1% of nets within 10%, total -0.70%.
- ``stage-margins``: fail against the extracted -44.1 ps; margins of 40,
  40 and 20 ps hold on 22.7%, 50.4% and 54.0% of the 1,000 worst
  endpoints (238 endpoints missing at placement count as not held); the
  stage slack less its margin stands at most +269.5 ps (placement),
  +111.4 ps (tree) and +65.8 ps (global route, the loop endpoint
  ``u_resolver.state_length[11]``) above the extracted slack.
- The floorplan check on the final database: pass.
