Run r10: causes of the routing violations and shorts
====================================================

Run r10 (commit ``abe5eb9``) stopped detailed routing after two passes
(``DRC_ITERATIONS=1``). The router counted 74,701 violations after pass 0 and
20,742 after pass 1, and wrote 19,822 markers. On the GDS the sign-off
command's LVS trace found 966 shorts, one of them joining VDD to VSS. Global
route had no overflow at 36.99% of the resources. This record reads those
violations by layer, type and place, traces the supply short, and gives the
grid change that followed and its measured effect. The figures come from
run r10's reports and databases unless a row says otherwise.

Violations by layer and type
----------------------------

The router's own table after pass 1 of run r10 gives the counts. The shares
are of the 19,822 markers in ``route_detail.drc.rpt``. A marker counts as
"at a strap pair" when its centre lies in a band 0.55 um wide around an M5
VDD and VSS pair, which covers 10.2% of the die. "Dense bins" are the 49 of
636 bins of 10 by 10 um that hold at least 18 signal pins per um2 of free area
(7.7% of the bins).

.. list-table::
   :header-rows: 1

   * - Layer and type
     - Count
     - With VDD or VSS
     - At a strap pair
     - In dense bins
     - Cause
   * - M2 end-of-line keep-out
     - 7,107
     - 0
     - 15%
     - 48%
     - pin access in pin-dense rows
   * - M2 end-of-line spacing
     - 1,549
     - 0
     - 17%
     - 45%
     - pin access in pin-dense rows
   * - M2 shorts
     - 1,165
     - 0
     - 17%
     - 52%
     - pin access in pin-dense rows
   * - M2 recheck
     - 645
     - 0
     - 12%
     - 2%
     - passes stopped before the recheck
   * - M2 spacing
     - 453
     - 0
     - 19%
     - 52%
     - pin access in pin-dense rows
   * - M3 spacing
     - 1,858
     - 1,604
     - 88%
     - 37%
     - M3 pads of the rail via stacks off the M3 tracks
   * - M3 end-of-line keep-out and spacing
     - 1,491
     - 124
     - 19 to 22%
     - 53 to 56%
     - density
   * - M3 shorts
     - 536
     - 227
     - 48%
     - 52%
     - half at the stack pads, half density
   * - M4 end-of-line keep-out
     - 2,257
     - 144
     - 14%
     - 59%
     - density
   * - M4 shorts and spacing
     - 985
     - 550
     - 59 to 61%
     - 50 to 52%
     - M4 pads of the rail via stacks off the M4 tracks
   * - V3 and V4 cut spacing
     - 874
     - 38
     - 23% (V3), 5% (V4)
     - 45 to 50%
     - density, with V3 crowding beside the stacks
   * - V2 to V5 cut shorts
     - 56
     - 2
     -
     -
     - passes stopped early

Only 38 of the 874 cut spacing markers on V3 and V4 involve a supply net,
although the first items that the sign-off command prints are of that kind.
Most are between two signal vias in the dense bins.

Violations by place
-------------------

Counted on the same 10 um bins, the markers follow the signal pin density
rather than the utilization. Bins near 56% utilization with 18 to 20 pins
per um2 hold 166 markers each, while bins of the same utilization with 10
to 12 pins per um2 hold 9.

.. list-table::
   :header-rows: 1

   * - Signal pins per um2
     - Bins
     - Mean utilization
     - Markers per bin
     - M2 end-of-line keep-out per bin
   * - 10 to 12
     - 42
     - 0.53
     - 9.2
     - 1.6
   * - 12 to 14
     - 39
     - 0.57
     - 26.4
     - 8.2
   * - 14 to 16
     - 100
     - 0.66
     - 41.6
     - 13.7
   * - 16 to 18
     - 67
     - 0.64
     - 58.5
     - 20.0
   * - 18 to 20
     - 43
     - 0.56
     - 165.8
     - 57.2
   * - 20 and more
     - 6
     - 0.65
     - 369.5
     - 112.5

The block from x 0 to 110 um and y 0 to 70 um, where 2,442 of the named
registers belong to ``u_resolver``, is 11.7% of the die and holds 10,060 of
the markers. A second cluster lies at x 0 to 90 um and y 110 to 170 um,
where the registers are ``u_decoder``'s. The cells in the 20 worst bins carry
32.5 signal pins per um2 of cell area against 23.5 elsewhere, because the
resolver's selects are built of wide AND-OR cells (AO222x2 17.4% of the
cells there, then AO221x1, AO21x1, AO32x1 and OR4x1).

.. figure:: r10-violations.png

   Router markers of run r10 per 10 um bin (white none, full red 400 or
   more), the SRAM macros in blue and the dense bins outlined.

The VDD to VSS short
--------------------

Every short marker of the sign-off command's routing list was put into one
graph of nets. VDD reaches 888 signal nets and VSS through shorts, which is
why the LVS trace reports one group that holds VDD, VSS, ``_003358_``,
``_003526_`` and more (it prints only the first four names).
The shortest path runs through one net::

    Short/M4: VDD and net4562 at 72.852 17.007 um
    Short/M4: VSS and net4562 at 67.260 15.660 um

``net4562`` (from ``load_slew4562``) is routed on M4 along the track at
y = 17.004 um and, further west, along the track at y = 15.660 um. Both
wires run through the M4 pads of M2 to M5 rail via stacks (``VIA45_1_2_58_58``,
104 by 24 nm) under the M5 straps at x = 72.852 um (VDD) and 67.260 um (VSS).
The VDD pad is centred on its rail at y = 17.010 um, 6 nm off the track.
No grid via, strap or cell is at fault by itself. The grid's own VDD and VSS
shapes do not overlap, and every cell's orientation matches its row. The
short is a router wire that the second pass had not yet moved. The VSS pad at y = 15.660 um
happens to sit on the track, and the wire runs straight through it. Such
paths exist because 388 short markers still join VDD to a signal and 173
join VSS, 556 of them on the stack pads on M3 and M4.

The stack pads make these shorts likely. The rows are 0.27 um apart, the M4
tracks 0.048 um, and the rails therefore sit between two M4 tracks in seven
rows of eight. The M5 pairs of run r10 were placed so that every M3 pad
(90 nm wide) covered part of a neighbouring track or stood 3 to 15 nm from
it. For example, 1,015 of the M3 spacing markers lie on the track 15 nm
beside the VSS pads (the first at x = 7.905 um).

Grid change
-----------

``flow/pdn.tcl`` now gives the M2 to M5 connection ``-ongrid {M3 M4}``.
pdngen then puts each stack's M3 pad and V2 and V3 cuts on the nearest M3
track, its M4 pad and V3 and V4 cuts on the nearest M4 track, and joins
them to the rail and the strap with short M3 and M4 wires. The M5 straps
keep their width, offset (0.3 um) and spacing (0.072 um), which centre both
straps of a pair on M5 tracks, and their pitch goes from 5.4 to 5.376 um,
the nearest multiple of the 0.048 um M5 track pitch, so that every pair is
centred and not only every second one. Each supply keeps 53 straps on M5,
and the cut counts are unchanged. A first version (commit ``74d883f``, the
grid trial below) instead moved the pair onto M3 tracks (offset 0.297 um,
spacing 0.096 um) at pitch 5.4 um.

A script counted, for every stack pad and M5 strap, the tracks whose wire
would overlap it in part or stand closer than the minimum spacing (18 nm on
M3, 24 nm on M4 and M5). It ran on the grids that pdngen built on r10's
floorplan database (``scan.odb``) with each version.

.. list-table::
   :header-rows: 1

   * - Tracks in conflict
     - r10 grid
     - Trial grid
     - New grid
   * - per M3 pad, VDD and VSS
     - 2.00, 2.00
     - 0.01, 0.00
     - 0.00, 0.00
   * - per M4 pad, VDD and VSS
     - 2.00, 1.56
     - 0.13, 0.13
     - 0.07, 0.07
   * - per M5 strap, VDD and VSS
     - 0.98, 0.98
     - 2.00, 2.00
     - 0.00, 0.00

The M4 pads that are still between tracks (2,722 or fewer a supply) all lie
on the SRAMs' supply bars, where no signal is routed on M4.
``check_power_grid`` passes on both nets with every version.

Effect on routing
-----------------

The grid trial rebuilt the grid of r10's global route database with the
trial version (``pdngen -ripup``, then the grid of commit ``74d883f``) and
ran ``flow/route_detail.tcl`` on it with ``DRC_ITERATIONS=0`` at four threads (pass 0 only, 77 minutes, 25.6 GB at
its peak). Run r10's pass 0 ran at fourteen threads. Pin access found the
same access points in both (17,889 generated, 14,927 valid via access
points, no pin without one), so the grid change leaves pin access as it was.

.. list-table::
   :header-rows: 1

   * - After pass 0
     - Run r10
     - Grid trial
   * - all violations
     - 74,701
     - 71,171
   * - M3 spacing
     - 3,209
     - 762
   * - M4 spacing
     - 1,203
     - 256
   * - M3 shorts
     - 1,295
     - 953
   * - M4 shorts
     - 1,763
     - 1,581
   * - M4 end-of-line keep-out
     - 4,292
     - 3,824
   * - M2 end-of-line keep-out
     - 25,653
     - 25,785
   * - M2 shorts
     - 5,114
     - 5,079
   * - V3 cut spacing
     - 837
     - 848
   * - V4 cut spacing
     - 571
     - 722
   * - M5 shorts, spacing, end-of-line and keep-out
     - 1,168
     - 1,597
   * - recheck, all layers
     - 17,565
     - 17,736

The router's running counts agree (17,101 against 16,071 at 30%, 32,571
against 30,066 at 50%, 45,629 against 42,773 at 80%). Runs r09 and r10,
two databases of the same RTL, differed by 2.5% after pass 0, so only
the M3 and M4 rows are beyond noise. The M2 rows, the largest, did not move,
as expected of a pin density cause.

M5 and V4 went the other way (429 and 151 more). At pitch 5.4 um the old
straps were centred on M5 tracks in every second pair, while the new ones
are 3 or 21 nm off an M5 track in every pair, so each new strap leaves two
M5 tracks in conflict. M3 tracks (0.036 um) and M5 tracks (0.048 um) cannot
both be centred under one strap, but ``-ongrid`` already moves the M3 pad
onto an M3 track by itself, so the new grid keeps the straps on M5 tracks
and takes the pitch of 5.376 um (table above). It has not been routed.

After pass 0 the trial still joins VDD to VSS through a signal net
(``net2602``, M4 at 40.421 56.976 um and M6 at 35.841 56.704 um), and 991
of its 1,581 M4 shorts involve a supply net. Run r10 wrote no markers after
pass 0, so this cannot be compared. Pass 0 routes through fixed shapes and
later passes move the wires away, and only a route to the end of its passes
can show whether the supply short is gone.

Proposal for placement
----------------------

The largest bins (M2 end-of-line keep-out and spacing, M2 shorts, and most
of M3 to M5 outside the stack pads) come from pin density, which the grid
cannot mend. Global route does not see it either, since its capacity is in
tracks, not in pin access. Two ways to lower it are open to the placement
stage, and neither was tried:

- Padding of one site on each side of the cells with 12 or more signal pins
  per um of width (25 masters, among them AO32x1, AND4x1, OR4x1, AO21x1,
  AND3x1, OR3x1 and INVx1). On run r10's global route database that is
  38,233 cells, 1,115 um2 more than the 23,138 um2 of cells (4.8%), and
  216 um2 more in the dense bins (7.8% of their 2,790 um2 of cells).
- A lower global placement density (now 0.62) where the resolver and the
  decoder sit, by a region or a second density for their cells, so that
  their bins come near the 10 to 14 pins per um2 of the rest.

Either needs a placement run and then a detailed route to judge, and the
same bins and table as above to compare with.

What was not checked
--------------------

- The new grid has not been through the sign-off command's DRC, LVS or IR
  drop checks. The router's checker judges the stacks only against signal
  wires, so a spacing fault between the moved V3 and V4 cuts and the grid's
  own shapes would first show in the drc check of the next full run.
- The new grid has not been routed. The trial grid was routed for pass 0
  only, and no route ran to the end of its passes, so the shorts and the
  supply short are not yet shown to be gone from a GDS.
- The bins were made from run r10's markers after pass 1, since the router
  wrote no markers after pass 0.
- No pin access option of the router (``-min_access_points``,
  ``-via_in_pin_bottom_layer``) and no global-route layer adjustment was
  tried, and the routing settings are unchanged.
- The placement proposals above were not tried.
