Views of run r10, read back
===========================

The hand-off views were built again from run r10's final database with the
views stage of commit ``138186b`` and read back once each, as the level
above reads them. The build folder held copies of r10's ``tech`` and
``final`` folders only, and the stage ran alone, with ``make -j3 views
NUM_THREADS=1 -o build/fetlar_qfp/final/final.odb -o
build/fetlar_qfp/final/final.gds``, so that neither the final database nor
the GDS was rebuilt. It took 9 minutes 9 seconds. The read-back ran with
``make -k -j3 views-read``.

Views
-----

Every view comes from ``final/final.odb``. Each Liberty corner and each
mode's SDC is written in a session of its own, and the sessions after the
extraction run side by side.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``views/``
     - Built
     - Read back
   * - GDS
     - ``final/final.gds``
     - copied from r10, not rebuilt
     - not read back here
   * - Abstract
     - ``fetlar_qfp.lef``
     - 2,626 signal pins; VDD and VSS on M9 and on the M8 straps; whole-block
       obstructions on M1 to M7 and the implant layers
     - two-block top in OpenROAD: PASS at SS, TT and FF
   * - Timing models
     - ``fetlar_qfp_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - one session each, functional mode, 4.4 minutes
     - two-block top, linked and timed: PASS at each corner
   * - Logic netlist
     - ``fetlar_qfp.v``
     - 146,857 instances, without fill, decap and tap cells
     - sta with each mode's SDC and each corner's SPEF: PASS, 6 of 6
   * - Physical netlist
     - ``fetlar_qfp_physical.v``
     - 356,767 instances with every cell and the VDD and VSS connections
     - fails in sta, as it must (below)
   * - Parasitics
     - ``fetlar_qfp_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - 148,242 nets, 2 minutes 10 seconds
     - read in each sta run
   * - Constraints
     - ``fetlar_qfp_func.sdc``, ``fetlar_qfp_shift.sdc``
     - written with the extracted parasitics read, so each port budget's
       reference register is the one at the extracted mean arrival
     - read in each sta run without a warning

The kit's extraction rules hold one model for every corner, so the three
SPEF files are one extraction under three names. Apart from the header date,
that file equals r10's own view and the sign-off's ``parasitics/SS.spef``.

Against r10's views, the shift-mode SDC and the physical netlist are new,
and the timing models and the abstract have changed. The Liberty is now
written from the functional SDC without its ``set_driving_cell``. Run r10 wrote it with
``set_drive 0`` on every input, and the change in the arcs shows that this
left the BUFx4 on the clock port in every arc. The mean change of each arc
type over all pins, from r10's models to these, was:

.. list-table::
   :header-rows: 1

   * - Arc type
     - Arcs
     - SS (ps)
     - FF (ps)
   * - clock to output
     - 1,630
     - -22.7
     - -6.2
   * - setup
     - 993
     - +57.1
     - +14.8
   * - hold
     - 992
     - -59.8
     - -15.6
   * - clock tree path (min, max)
     - 2 each
     - -37.3, -33.8
     - -11.7, -13.6

The slower clock edge of r10's models made each input ask for about 16 ps
more hold and 15 ps less setup at FF, and about 60 ps each at SS. The abstract now gives
the M8 straps as supply pin shapes beside the M9 ones, and it no longer
obstructs M8 and M9, which carry nothing but the supply. The logic netlist
serves simulation, timing and equivalence, and the physical netlist LVS.

Read back in a top of two blocks
--------------------------------

``scripts/views_top.tcl`` reads the technology and cell LEF, the abstract,
the corner's cell Liberty and the block's model, links
``tests/cases/views_top.v`` (two blocks in a column, with the register ring
and the transmit bus running from ``u_south`` into ``u_north``), places the
blocks in a 300 x 480 um die, connects the supplies and times the top with
``tests/cases/views_top.sdc``. The clocks are propagated and the top's wires
carry no parasitics, since the top has no clock tree, so the paths between
the blocks show the models' own arcs. From the SS log::

    views-top: supply pin VSS (GROUND) on M8 M9, 12 ports
    views-top: supply pin VDD (POWER) on M8 M9, 11 ports
    views-top: fetlar_qfp is 286.578 x 230.310 um, 2626 signal pins, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP
    views-top: u_south at 5.952 7.104 to 292.530 237.414 um
    views-top: u_north at 5.952 243.072 to 292.530 473.382 um
    views-top: VDD reaches 2 block pins
    views-top: VSS reaches 2 block pins
    views-top: SS setup, transmit from u_south to u_north, endpoint required arrival slack: u_north/tx_in[524] (fetlar_qfp) 1375.7 871.1 504.6 (MET)
    views-top: PASS SS, abstract and timing model placed, linked and timed

.. list-table:: Slack between the two blocks (ps)
   :header-rows: 1

   * - Corner
     - Transmit bus, setup
     - Transmit bus, hold
     - Ring, setup
     - Ring, hold
   * - SS
     - 504.6
     - 131.8
     - 4,312.7
     - 129.3
   * - TT
     - 646.6
     - 67.6
     - 4,476.9
     - 89.5
   * - FF
     - 705.1
     - 32.0
     - 4,565.8
     - 62.1

The same read-back of r10's own views fails, as it must: its abstract gives
VDD and VSS on M9 only, one port each, and obstructs M8 and M9 whole::

    views-top: FAIL SS: VSS is on M9, not on M8 and M9; VDD is on M9, not on M8 and M9

Read back in sta
----------------

``scripts/views_timing.tcl`` reads the corner's cell and macro Liberty, links
the logic netlist, reads the mode's SDC view and the corner's SPEF, and
reports setup and hold over all endpoints. In shift mode it first releases
the 145 clock gates' test enables, as the flow's own check does, because
with ``scan_en`` held high OpenSTA passes no edge through a clock gate and
the registers behind the gates would go untimed. Every run linked without a
black box and read the SDC and SPEF without a warning. 1,055 drivers have no
parasitics, and none of them drives a load: 1,042 are the tree's dummy
loads, 12 leaf buffers left without sinks and one port delay buffer.

.. list-table:: Worst slack in ps, with the sign-off's on r10 for the same mode and corner
   :header-rows: 1

   * - Mode, corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
     - Endpoints below 0, setup and hold (sign-off)
   * - func, SS
     - -270.5
     - -270.5
     - -81.4
     - -81.4
     - 1,564 and 3,115 (1,564 and 3,115)
   * - func, TT
     - -47.1
     - -47.1
     - -76.4
     - -76.4
     - 36 and 4,537 (36 and 4,542)
   * - func, FF
     - 61.7
     - 61.7
     - -81.6
     - -81.6
     - 0 and 7,461 (0 and 7,464)
   * - shift, SS
     - 5,329.0
     - 5,312.5
     - -520.7
     - -520.7
     - 0 and 3,307 (0 and 3,153)
   * - shift, TT
     - 5,535.1
     - 5,508.1
     - -397.9
     - -397.9
     - 0 and 4,900 (0 and 4,583)
   * - shift, FF
     - 5,619.5
     - 5,588.5
     - -332.4
     - -332.4
     - 0 and 7,564 (0 and 7,505)

The sign-off figures are the worst of its register and output items (for
example ``setup/func/SS`` -0.27054 ns and ``output_setup/func/SS``
0.058927 ns), and its counts add the output items to the register items.
The views give the sign-off's functional figures to 0.1 ps at every corner,
with counts within 5 endpoints, and the worst ``tx_out`` output path at SS
has the sign-off's 58.9 ps. Shift-mode hold agrees to 0.1 ps, but with 1%
to 7% more endpoints below 0, and the shift-mode setup figures are 16.5 to
31.0 ps better than the sign-off's. At SS both report the same
path, from ``q_ack_ready`` to the enable of
``u_queue_ack.gen_buffer[2].u_gate.u_icg``. Neither shift-mode difference
is explained here. Without the release of the test enables, shift-mode hold
had 674 endpoints below 0 at SS instead of 3,307.

The physical netlist in the same sta run fails, as it must, since fill,
decap and tap cells have no Liberty model and the supplies have no
parasitics. sta warns once for each of the 22 masters that it makes a black
box of::

    views-timing: SS func, 356767 instances from build/fetlar_qfp/views/fetlar_qfp_physical.v
    views-timing: SS func, 1057 drivers without parasitics, 2 of them with loads
    views-timing: FAIL SS func: 22 cells have no timing model and became black boxes; 2 drivers with loads have no parasitics, first VDD

Open and unchecked
------------------

- The GDS was not rebuilt, and no view was compared with it.
- The top places and times the blocks, but it routes nothing, so pin access
  through the abstract was not tried.
- The physical netlist was not read by an LVS tool.
- The model's clock-to-output for ``tx_out[524]`` at SS is 880 ps at
  5.76 fF. The logic netlist gives 985.2 ps at 5 fF, of which 52.2 ps is the
  SDC's BUFx4 driving the clock port, which the model leaves out on purpose.
  The 53 ps left are about the 5% late derate on the path, but whether the
  model carries the SDC's derates was not checked.
- Each timing model covers functional mode only.
