..
   ============================================================================
   eco_1_1.rst: functional change of release 1.1 on the routed block
   ============================================================================

####################################
Release 1.1: Step Restart as an ECO
####################################

1 Change
========

In release 1.0 a commit that changed only a slot's step left the slot
running, so its phase, integrator, lock average, lock flag and gain carried
over, and the lock-flag reading rule had no start to count from. In release
1.1 such a commit restarts the slot at the frame given for an enable or bin
change (block specification, sections 7.2 and 13). The RTL change is one
term of the restart comparison in ``cfg_regs``, ``eco/rtl.patch``:

.. code-block:: text

   slot_changed[s] = (slot_cfg[s][11] != act_enable[s])
                   | (slot_cfg[s][5:0] != act_bin[6*s +: 6])
                   | (slot_step[s] != act_step[16*s +: 16]);

The frozen RTL, bench and layout scripts are unchanged. ``make patch_copy``
applies ``eco/rtl.patch`` and ``eco/bench.patch`` to a copy in
``build/eco/source``, and every later stage of the change reads that copy.

2 Patch
=======

The patched copy was synthesized with the released script and settings
(44,828 cells against 44,602; flat optimization moved cells between units
by up to 50 either way). Both synthesized netlists were linked flat and
simulated on 4,096 random patterns, with every register, memory output and
input port driven alike by name. Of 18,762 endpoints (register inputs,
memory inputs and outputs), 8 differed, the D pins of ``restart_hold[0]``
to ``restart_hold[7]``. Their fan-in cones in the patched netlist hold 359
cells and reach 378 leaves, all registers.

The stage ``make patch_layout`` (``flow/patch_layout.tcl``) starts from a copy
of the released routed database, ``build/final/chn.odb``. It removes the fill,
creates the 359 cells and their nets under names ``patch_N`` and
``patch_net_N``, ties their leaves to the same-named registers' outputs,
moves the eight D pins onto the new cones and removes the 81 gates left
without a load. The new cells start at the mean place of the cells they
connect to and are legalized with every other cell locked. The router then
redraws only the nets that gained or lost a pin, and the block is filled
again.

.. code-block:: text

   cells added                 359    INVx1 129, XOR2x2 123, AO221x1 51, OR5x1 20, AO32x1 14, other 22
   cells removed                81    XOR2x1 21, XOR2x2 19, AO221 16, INVx1 9, AO32x1 8, OR5x1 8
   cells moved or resized        0
   new nets                    359
   nets gaining loads          378
   nets losing loads            33
   nets routed again           770    sign-off counts 911 nets with changed wires
   router violations             0    110, 17, 8, 1, 1, 0 over six iterations

The legalizer moved 12 of the new cells more than a row from their start, the
farthest 6.1 um. The new cells lie between the shadow step registers, the
active step registers and the restart-mask registers (map below, red), and
the removed gates were beside the restart-mask registers (blue).

.. image:: eco_1_1_map.png

No register was added, so the scan chains and the clock tree are those of
release 1.0. Nothing was repaired, because no path through the new cells
failed: the stage stops with an error if one does, instead of repairing the
rest of the block. The stage takes about a minute at 8 threads.

3 Timing
========

The table below gives the stage's own timing of the released and the patched
block, with extracted parasitics, and the worst paths through the new cells.

======  ==============  ==============  ==================  =================
Corner  Setup before    Setup after     Hold before         Hold after
======  ==============  ==============  ==================  =================
SS      +25.1 ps        +25.1 ps        +29.2 ps            +29.2 ps
FF      +291.1 ps       +291.1 ps       +9.9 ps             +9.9 ps
======  ==============  ==============  ==================  =================

Through the new cells the worst setup path had +289.2 ps at SS, from a
shadow step register of slot 6 to ``restart_hold[6]``, and the worst hold path +32.5 ps
at FF, the restart mask's own hold loop through its enable multiplexer.

4 Sign-off
==========

``signoff/chn_eco.toml`` (name ``chn-eco``) includes the locked limits of
``chn``, takes the patched copy as its design and its synthesized netlist as
``files.synth``, and repeats every other setting of ``chn.toml``. Its frozen
table starts from the DEF of release 1.0 and keeps ports, pins, pin order,
outline, clock tree and placement, with the 81 removed gates listed by name.
Its goals bound the patch: cells added at most 359, the cones' size, no cell
moved or resized, and at most 1,000 nets with changed wires, the 770 that the
patch routes again and 30% for the neighbours that the router redraws.

The whole sign-off with ``--record`` (run ``signoff_eco``, 8 threads, 36.5
minutes beside four DRC draws) ended in SIGNOFF PASS, 29 checks passed, and
wrote the record of ``chn-eco`` beside that of ``chn`` in
``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 81 changes
   PASS  equiv        6 of 6 items passed     8852 of 8852 registers' next states proved equal
   PASS  goals        6 of 6 items passed     cells_added 359 (at most 359), nets_rerouted 912
                                              (at most 1000), cells_moved 0, cells_resized 0
   PASS  bench       16 of 16 items passed    12 runs
   PASS  mutants      2 of 2 items passed     29 of 30, 17 of 20 in control logic
   SIGNOFF PASS chn-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures against release 1.0 (run ``signoff_release``) are below.

=====================  ================  ================
Figure                 Release 1.0       Release 1.1
=====================  ================  ================
Setup, SS              +30.8 ps          +30.9 ps
Hold, FF               +9.4 ps           +9.4 ps
Cells placed           50,976            51,254
Cell area              7,855.8 um2       7,883.6 um2
Wire                   311,640 um        322,033 um
Power                  63.74 mW          63.76 mW
IR drop, VDD and VSS   1.63%, 1.36%      1.63%, 1.36%
Synthesized cells      44,596            44,822
=====================  ================  ================

The sign-off's draw of 30 mutants holds none in the changed comparison, and
its four survivors are the released ones (2, 93, 98, 103). Three faults of
the comparison are therefore planted by the sign-off's faults check
(``eco/faults/``): only the upper byte of the step compared, the step
compared only on enabled slots, and the active steps kept through a core
reset. Run alone (``--only faults``, run ``eco_faults``), each was caught by
``+test=ring``, among them by a gain read after a reset with a commit
pending. The bench of release 1.1 also fails on the frozen RTL in ``step``,
``ring`` and ``commit_reset``, and passes all 12 runs on the patched RTL in
the sign-off and in the simulator with the RTL assertions in force.

5 Views and Own Checks
======================

The ten own checks and the clock report at SS, TT and FF passed on the
patched database (``make patch_own_checks``, ``make patch_clock_report``),
and the ten own checks again on release 1.0's. The LEF abstract of release
1.1 is that of release 1.0 byte for byte. The SDC views differ only where a
port budget counts from another register near the mean clock latency, with
the same values, and the Liberty arcs follow the block's timing, by up to
1.7 ps at SS on the ``ring_clk`` tree and the ring outputs. Both are listed
in the integration notes, section 9.

.. code-block:: text

   PASS liberty_arcs: worst +0.54 ps (ss scan_out[5] late fall at 60ps_10.0fF), 0 of 6816 figures over 10 ps
   PASS row_seams: setup at ss, worst slack 567.5 ps into u1/bus_in[69] over 351 seam pins
   PASS row_seams: hold at ff, worst slack 56.0 ps into u1/bus_in[17] over 351 seam pins
   PASS sdc_views: shift, 27 unconstrained endpoints, 27 of them clock gate test pins reached from scan_en alone
   PASS scan_shift: 9 chains, 8839 flops, 2933 bits checked
   PASS  clk insertion delay          255.5 ps, limit 350      (SS; 254.7 ps in release 1.0)

6 Findings of Release 1.0
=========================

A second ``make signoff`` rebuilt the SPEF, ``func`` SDC and Liberty views
after the sign-off, though nothing had changed. The cause was the bare
``.SECONDARY:`` of the Makefile, which made every target an intermediate
file. When the Liberty check's tables were built for the first time, make
judged the shared stamp of ``flow/views_common.tcl`` by its own inputs,
among them the phony ``FORCE``, instead of by its time, and so remade the
views behind it. ``make --debug=b`` on a copy of the release build showed
the views remade with every prerequisite older. With ``.NOTINTERMEDIATE:``
(GNU make 4.4) every built file is kept and judged by its time, and a second
``make gds views own_checks`` on a finished build remade nothing.

In a plain OpenSTA session the ``shift`` SDC view left 14,472 endpoints
untimed, because the kit's clock gate has its rising clock arc only in a
timing group that OpenSTA turns off once the test pin is held at 1. The view
writer now moves the case value from ``scan_en`` to the scan enables of the
8,839 scan flops, and leaves the 27 gates' test pins free. Clocks, budgets,
loads, drivers, derates and the six exceptions are unchanged line for line,
and the other views are byte-identical. The router's own timer passes that
arc, and read the old view as clean, so the new own check ``sdc_views`` runs
in OpenSTA. It failed on the old view and passes on the new one:

.. code-block:: text

   FAIL sdc_views: shift, 14472 unconstrained endpoints, 0 of them clock gate test pins reached from scan_en alone
   PASS sdc_views: shift, 27 unconstrained endpoints, 27 of them clock gate test pins reached from scan_en alone

The 27 left are the gates' test pins, which only ``scan_en`` reaches. It is
static in both modes and has no budget in the specification, so the view
gives it none.

7 DRC Windows
=============

Each sign-off run judges 36 of the die's 176 windows of about 10 um, drawn
by its seed, with a preference for windows that hold more wires. The patch
changed cells, fill or wires in 116 windows, because the new cells sit far
apart and the nets that gained a load run across the die. Further draws were
run with ``--only drc`` and seeds of their own, each into its own folder
(``make patch_drc``), and ``flow/patch_windows.py`` lists the windows that
each judged, found from the shapes of its cut files, against the windows
that the patch changed. Every draw passed with no marker beyond the rules
that stock blocks break. The table below is its report.

.. code-block:: text

   windows                               176 (16 x 11 of 9.963 x 9.671 um)
   changed cells                         440
   changed fill cells                   4706
   changed nets                          912
   windows with a changed cell or net    116

   seed      judged   new  judged so far  changed judged
   0             36    36             36              27
   1             36    28             64              46
   2             36    20             84              60
   3             36    17            101              72
   4             36    15            116              79
   5             36     8            124              82
   6             36     5            129              85
   7             36     5            134              88
   8             36     5            139              93
   9             36     5            144              97
   10            36     3            147              98
   11            36     3            150             100
   12            36     0            150             100
   13            36     2            152             100
   14            36     1            153             101
   15            36     1            154             102
   16            36     1            155             102
   17            36     0            155             102
   18            36     2            157             103
   19            36     2            159             105
   20            36     0            159             105
   21            36     1            160             105
   22            36     2            162             107

   windows judged                        162 of 176
   changed windows judged                107 of 116
   changed windows not judged              9
     column  0 line  0 (x    0.00, y    0.00 um)
     column  1 line 10 (x    9.96, y   96.71 um)
     column  6 line  2 (x   59.78, y   19.34 um)
     column  6 line  5 (x   59.78, y   48.35 um)
     column  6 line  6 (x   59.78, y   58.03 um)
     column  7 line  2 (x   69.74, y   19.34 um)
     column  7 line  8 (x   69.74, y   77.37 um)
     column 15 line  9 (x  149.44, y   87.04 um)
     column 15 line 10 (x  149.44, y   96.71 um)
   windows not judged                     14

After 23 draws (seed 0 of the whole run and seeds 1 to 22), 107 of the 116
changed windows and 162 of the 176 had been judged. The draws had slowed to
about one new window each, because the nine changed windows left are sparse:
seven hold only wires that the patch redrew across them (three over the
middle memory column, one beside it, two at the east edge and one at the
south-west corner), and two also hold new cells and fill (column 1 of line
10 and column 7 of line 8). They
stay open as ``eco_drc_windows`` in ``signoff/pending``, and
``flow/patch_windows.py`` fails until every changed window is judged.

The draws went on beside the work on the 1.25 GHz grade. Seeds 23 to 26
judged five more changed windows. From seed 27 on, the windows of each draw
were read from its cut files as soon as the deck had its input, and a draw
that reached no changed window still unjudged was stopped there, before the
deck ran, and is not counted. Of seeds 27 to 101, seeds 42, 47 and 90 were
run to the end and judged columns 6, 15 and 6 of lines 5, 10 and 6; the
others were stopped. Every draw run to the end passed. After 30 draws
(seed 0, seeds 1 to 26, 42, 47 and 90, ``make patch_drc``), 115 of the 116
changed windows and 171 of the 176 have been judged. The one left is column 0
of line 0, the south-west corner, which holds redrawn wires to the clock and
reset pins and few other shapes, so the weighted draw seldom takes it.

Later the screening became a make rule, ``make patch_drc_screen`` with
``flow/drc_screen.py``: it starts a draw, reads its 36 cut windows, stops it
unless it reaches a window that the report still lists, and logs each
decision. The script was seen to give, for every one of the 31 draws then in
the report, the same judged, new and running counts as the report, and to
fail on a draw folder with a window file missing, with one too many, with
two files on one window and on an empty folder. Seeds 102 to 170 were
screened, and seed 169 reached the corner window and ran to its end,
passing. With 31 draws (seeds 0 to 26, 42, 47, 90 and 169) all 116 changed
windows are judged, 172 of the 176 in all, and ``eco_drc_windows`` left
``signoff/pending``.

8 What Failed on the Way
========================

- The first layout run stopped in the sweep of dead gates with "the object
  was destroyed": a net reached twice was destroyed on the first visit and
  read on the second. The sweep now keeps net names and looks each one up.
- The first timing report of the stage read setup -56.6 ps and hold -176.8
  ps before and after the patch alike. The stage had read the constraints
  before the parasitics and the clock tree's propagation, so the port budgets
  were not those of the routed block. It now opens the released block as a
  stage of the flow does, and reads +25.1 and +9.9 ps, the released figures.
- The released bench failed on the patched RTL in ``ring`` and
  ``commit_reset`` (review finding V1), and the commit case could not be
  rebuilt under release 1.1, since its lock status depends on the boundary.
  The bench of release 1.1 holds that slot to the rules of a restart.
- The GDS carries its date, so it differs between two builds of the same
  DEF. The DRC draws follow the DEF's content instead of the stream.

9 Unchecked
===========

- DRC: 9 of the 116 windows with a change, and 14 of the 176 in all, were not
  judged by any of the 23 draws (section 7).
- The patch was found by random patterns, which show a changed register but
  do not prove the others unchanged. The sign-off's equivalence check of the
  routed netlist against the resynthesized one proved every register.
- The stage's guard on the new cells' timing, which stops the flow instead of
  repairing, never fired and was not forced to.
- The lock-flag statistics of run ``lock_flag`` were not rerun for slots
  restarted by a step change.

10 Release Run
==============

Release 1.1 is commit ``865edae``. From a clean clone of it, with an empty
home folder and no build folder, ``make THREADS=8 signoff`` and then
``signoff run signoff/chn_eco.toml --release -j 8`` were run (run
``release_1_1``), beside DRC draws of section 7 that took up to 8 more
threads.

.. code-block:: text

   make signoff exit 0 after 4459 s
     SIGNOFF PASS chn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     own checks: 10 passed, 0 failed                      (release 1.0)
     SIGNOFF PASS chn-eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
     own checks: 10 passed, 0 failed                      (release 1.1)
     clock report at SS, TT and FF passed for each release
   signoff --release exit 0 after 1604 s
     PASS  faults       3 of 3 items passed
     PASS  goals        6 of 6 items passed
     PASS  record      17 of 17 items passed
     SIGNOFF PASS chn-eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

Of the 99 figures of the release run only the RTL simulation's run time
differed from those of run ``signoff_eco``. The DEF of both releases, the
views of release 1.1 (LEF, netlist, SDC and Liberty), the clock reports and
the own checks' lines were byte-identical to the working build's, and so
every figure in the README was repeated. The lock check had no locked folder
beside the clone and printed N/A; it passes in the working copy. After the
sign-off of ``chn``, the own checks rebuilt no view, where the release run of
1.0 had rebuilt eight.
