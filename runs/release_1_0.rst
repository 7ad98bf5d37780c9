..
   ============================================================================
   release_1_0.rst: hand-off views read for the chip, release 1.0
   ============================================================================

#####################################
Hand-off Views and Release 1.0
#####################################

1 Views as the Chip Reads Them
==============================

Each view of run ``route_closure`` was read once as chip integration would
read it: the LEF abstract parsed layer by layer, the Liberty views port by
port, and each mode's SDC in a plain OpenSTA session with the kit's cell
libraries, the register files' Liberty, the netlist and the SPEF alone.

LEF abstract. The pins lay on the layers and tracks of the layout (M4 and M6
west and east, M5 north and south) and the M7 obstructions were the 29 via
columns under the M9 straps, as the abstract's own check requires. Three
faults were found. The writer's obstructions on M1 to M6 were merged cell and
wire shapes whose rectangles add up to 79% (M5) to 95% (M2) of the outline,
leaving gaps that a chip router could use. The supply pins lay on M9 alone, with the M8 straps
given only as obstructions. And 20,441 of the file's rectangles were implant
shapes, which tell the chip nothing.

.. code-block:: text

   M1 12 rectangles   area 15958.9 um2     M4 1584 rectangles  area 14534.4 um2
   M2 216 rectangles  area 16089.1 um2     M5 2248 rectangles  area 13346.9 um2
   M3 1935 rectangles area 15056.1 um2     M6 760 rectangles   area 13357.5 um2
   die 16957.8 um2; supply pins: VDD M9 14, VSS M9 15; LVTN, LVTP, SLVTN, SLVTP 20,441

Liberty. Every port is present with its direction and capacitance, the bus,
ring and scan inputs have setup and hold arcs, every output has its
clock-to-output arcs, and the clock pins have their clock tree paths, pulse
width and minimum period. ``rst_n`` and ``ring_rst_n`` have a setup arc
alone, from the constraints' one-cycle bound, and ``scan_en`` none, since
``func`` holds it at 0. The cell area was the cells' own, 9,084.9 um2, where
the chip needs the outline, 16,957.8 um2.

SDC. Both files read without a message of their own and name no file. In ``func`` the
session found no unconstrained endpoint. On the views of run
``signoff_release`` it gave setup +25.3 ps at SS and hold +9.9 ps at FF,
against +30.8 and +9.4 ps in sign-off, which extracts its own parasitics. In ``shift`` OpenSTA passes no clock
edge through a clock gate whose ``SE`` pin is held at 1, so 14,472 endpoints
behind the 27 gates went untimed, which the sign-off command times. With the
case analysis moved from the ``scan_en`` port to the ``SE`` pins of the scan
flops, only the gates' own 27 ``SE`` pins stayed unconstrained. The
integration notes give that remedy, and the views are left as the sign-off
constraints write them.

2 Fixes
=======

The power grid now makes the M8 straps supply pins as well as the M9 ones
(``define_pdn_grid -pins {M8 M9}``). The floorplan check wants pins on both
layers, and fails on the ``route_closure`` database:

.. code-block:: text

   FAIL  supply_layers  pins on M8 and M9, M7 under M9 only, every supply pin
         joined no VDD pin on M8, no VSS pin on M8

The abstract step replaces the writer's M1 to M6 obstructions with one
rectangle a layer, cut back from every pin by the layer's spacing, drops the
implant shapes and keeps the writer's M7 to M9 shapes. It fails when a
supply layer has no pin, as it did on the ``route_closure`` database. The
file fell from 1.1 MB to 62 kB:

.. code-block:: text

   M1 obstruction         1 rectangles, 100.00 % of the outline
   M4 obstruction         121 rectangles, 99.99 % of the outline
   M6 obstruction         119 rectangles, 99.99 % of the outline
   signal pin shapes      284
   M8 supply pin shapes   19
   M9 supply pin shapes   29
   M7 width blocked       15.776 of 159.408 um

The Liberty step writes the die area into the cell. ``make signoff`` also
runs the clock report at SS, TT and FF, so one run gives every figure of the
integration notes.

3 Run signoff_release
=====================

The new supply pins changed the router's work, although the placement,
the clock tree and its repair came out the same as in ``route_closure``
(their reports are equal). The layout was rebuilt from the power grid on,
the whole sign-off ran with ``--record`` at 8 threads, and the nine own
checks and the clock report followed on the same database. Slack is in ps.

=============================  =============  ===============  ===========
Figure                         route_closure  signoff_release  Remark
=============================  =============  ===============  ===========
Routed setup, SS               +25.0          +25.1            router
Routed hold, FF                +10.0          +9.9             router
Sign-off setup                 +30.5          +30.8            SS
Sign-off hold                  +9.6           +9.4             FF
Cells routed                   50,966         50,976
Hold buffers behind west pins  420            422
Static IR drop, VDD            1.63%          1.63%            estimate
Power                          63.7 mW        63.7 mW          estimate
Row seams, setup SS            +567.4         +567.5
Row seams, hold FF             +56.0          +56.0
=============================  =============  ===============  ===========

.. code-block:: text

   SIGNOFF PASS chn: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   figures: die_area_um2=16958 core_area_um2=16343 cell_area_um2=7855.8
     power_mw=63.741 setup_slack_ns=0.030773 hold_slack_ns=0.009444
   own checks: 9 passed, 0 failed

The clock report gives an insertion delay at SS of 254.7 ps for ``clk`` and
208.0 ps for ``ring_clk``, and the integration notes give the latencies at
every corner.

Not checked: the views were read by scripts and by eye once, not by a chip
flow, since no chip exists here to place them in.

4 Release Run
=============

A clean clone of commit ``d1f8540`` was checked out in a new folder, with an
empty home folder and no build folder, and run at 8 threads with nothing else
on the machine. ``make signoff`` synthesized the frozen RTL, built the layout
to GDS and the views, ran the whole sign-off, the nine own checks and the
clock report, and then ``signoff run signoff/chn.toml --release`` ran on that
build.

==========================================  ==========  ===========
Step                                        Wall time   Verdict
==========================================  ==========  ===========
``make signoff``                            32.2 min    exit 0
``signoff run signoff/chn.toml --release``  25.3 min    SIGNOFF PASS
==========================================  ==========  ===========

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_input_msps=562.4 ... die_area_um2=16958 cell_area_um2=7855.8
     power_mw=63.741 setup_slack_ns=0.030773 hold_slack_ns=0.009444
   SIGNOFF PASS chn: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
   own checks: 9 passed, 0 failed

Every figure of the README's targets table and of the integration notes was
compared with the release run, and each was equal. Of the 94 figures of the
sign-off report only the RTL simulation's run time differed (5.5 against
5.6 s). The own checks' lines, the three clock reports, the final DEF, the
LEF and the three Liberty views were identical to those of run
``signoff_release`` byte for byte. The lock check was not applicable in the clean clone, which
has no locked folder beside it, and it passed in the working copy
(``signoff lock``).

Noticed and not mended: inside ``make signoff`` the Liberty check rebuilt the
SPEF, the ``func`` SDC and the Liberty views of each corner a second time
after the sign-off, although none of their inputs had changed, and they came
out identical. The cause in the make rules was not found. It costs about two
minutes and changes no figure.
