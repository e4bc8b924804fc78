Run r02: first full-size placement
==================================

The first run of the flow at full size, on the RTL as it stood before the
decoder was reworked (four slots, 153,440 cells after synthesis, of them
16,018 ABC buffers, 24,553 flip-flops and 97 clock gates). It went through
global placement, the CI checks and the early sign-off, and stopped in
detailed placement. Four threads.

What passed
-----------

The floorplan came out at a core of 296.95 by 237.60 um (aspect 1.250) and a
start utilization of 46.0%. The floorplan check, the flow check in both modes
and the early sign-off passed::

    PASS  placement    2 of 2 items passed, 34 s
    PASS  exceptions   3 of 3 items passed, 703 s
    PASS  constrained  19 of 19 items passed, 704 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  sdc          21 of 21 items passed, 707 s

What failed
-----------

Timing repair after ``repair_design`` (11,905 buffers, +7.1% area) ended far
short::

    final | 0 | 3733 | 235 | 33 | 129 | +0.1% | -991.881 | -890910.3 | -1172875.5 | 4366 | stream_segment_high[3]$_DFFE_PP_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path started at the resolver's skid select, one flip-flop driving
5,817 pins, and went through a NAND2 with a fanout of 390. Legalization then
failed::

    [INFO DPL-0034] Detailed placement failed on the following 912 instances:
    [INFO DPL-0035]  u_queue_ctl.gen_buffer[2].entry[81]$_DFF_P_

The 912 cells were the output-buffer flip-flops of the ACK and control queues,
which the placer had packed into the 14 um channel between their macros. With
a legalization reach of 108 um every cell found a site, but 1,636 end caps in
the row segments beside the macros were then reported outside their rows
(``DPL-0004``).

What followed
-------------

- The decoder and resolver were reworked (run r01 lists the sizes): the skid
  select now chooses after the first start is read, which takes its fanout off
  the loop, and the front dropped from 93,500 to about 69,000 cells.
- The slot count went from four to three.
- The channels of the east column are to be sized from the cells that each
  queue keeps there, rather than held at the 14 um minimum.
- Global placement, the two flow checks and the early sign-off took about
  50 minutes at four threads, far over the 20 minutes aimed at for CI.
