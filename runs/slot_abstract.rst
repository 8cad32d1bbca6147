One abstract for the slot, release 1.2.1 (views only)
=====================================================

Releases 1.0, 1.1 and 1.2 fill one slot of the node, so the node top is
routed once, to one LEF. Until now the LEF step joined the block's own wire
in each pin's notch to the pin. That wire follows the routing inside, so the
PIN sections followed it too: 201 of 693 differed between releases 1.0 and
1.2. The free M7 tracks were also too narrow for a top wire. Each corridor
was 0.096 um wide between merged obstructions of 0.096 um, and the kit asks
0.072 um from any M7 shape wider than 0.032 um.

Only the LEF step changed. Every DEF and GDS keeps its hash, and sign-off
reads no abstract, so no sign-off verdict moves.

Pins
----

Each signal pin now has the shape that the pin plan draws at the die edge
and nothing else. The block's metal in a notch is obstructed, its wire to
the pin included, except along the pin's own track for up to two plain
spacings (0.048 um on M4 and M5) beyond the pin's inner end. We left that
opening because OpenROAD's pin access found no access point on cfg_clk when
the obstruction met the end of the pin. No shape of another net fits in it,
since such a shape would need 0.024 um from the pin and another 0.024 um
from the obstruction beyond. The opening applies to 413 pins in 1.0 and 1.1
and to 396 in 1.2. A stub of the block's wire that ends between one and two
spacings beyond the pin gets a cap one wire wide over empty space, so that
the same argument holds: reg_addr[4] in 1.0 and 1.1, req_base[2] and
req_base[8] in 1.2. The supply pins are unchanged.

``scripts/compare_slot_views.py`` now compares whole PIN sections as text
(direction, use, layers and shapes) and the LEF size. Obstructions may
differ.

.. list-table:: PIN sections that differ from release 1.0's
   :header-rows: 1

   * - Release
     - Before (``scripts/compare_slot_views.py`` on the LEFs of the copied build)
     - After (``make check-layout-views-r11``, ``check-layout-views-1ghz``)
   * - 1.1
     - 0
     - 0
   * - 1.2
     - 201, the first ld_data[108]
     - 0, ``PASS orne_vmu.lef: size 185.598 x 143.37 um and 693 PIN sections as release 1.0's``

The planted fault slot_pin_deeper still makes the comparison fail with
``FAIL LEF pin req_valid differs from release 1.0's``. We applied its build
script to a copy of the grade's views and ran the comparison on that copy,
not through sign-off's fault run.

Free M7 tracks
--------------

The kit's M7 is 0.032 um wide on a 0.064 um pitch. Its spacing table asks
0.032 um between shapes up to 0.032 um wide and 0.072 um from a shape of
0.033 um or wider, at any parallel run. The LEF step first reads every M7
shape of the block, the wires of signal and supply nets and the landings of
the grid's vias from the DEF and the shapes from the full abstract, and
fails naming the first one that does not lie within the wire of one used
track. M7 is then obstructed by one 0.032 um strip along each used track,
which covers all of the block's M7 metal. Merged obstructions with
``DESIGNRULEWIDTH 0.032`` were tried first on a hand-edited abstract: the
place-and-route tool routed the buses on it cleanly, but OpenROAD's detailed
router still kept the wide spacing and moved the buses to M8 and M9 (28,571
markers after seven iterations, stopped by hand).

.. list-table:: M7 corridor (``make check-layout-views`` and its 1.1 and 1.2 counterparts)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Corridor on a free track
     - 0.096 um
     - 0.096 um
   * - Obstruction beside it
     - merged, 0.096 um wide
     - one strip a track, 0.032 um wide
   * - Spacing that a 0.032 um wire needs from it
     - 0.072 um
     - 0.032 um
   * - Corridor that such a wire needs
     - 0.176 um
     - 0.096 um

Every release has 966 free tracks and 1,934 strips. No block M7 shape is
wider than a track:

.. code-block:: text

   1.0  M7: 966 free tracks; 74170 shapes in the DEF and 24437 in the shapes abstract, each within one track's wire
   1.1  M7: 966 free tracks; 74209 shapes in the DEF and 24450 in the shapes abstract, each within one track's wire
   1.2  M7: 966 free tracks; 74373 shapes in the DEF and 24415 in the shapes abstract, each within one track's wire

We checked that the step fails on a bad layout with two edited copies of the
1.0 DEF. A supply stripe drawn 0.096 um wide gave ``M7 shape 2.272 138.692
2.368 138.98 of net VDD is wider than one track beside free track 2.256``,
and a signal wire with a jog onto a free track gave ``M7 shape 145.792
100.096 145.952 100.128 of net _03094_ lies on free track 145.872``.

Trial top
---------

``make trial-top`` (``trial-top-r11``, ``trial-top-1ghz``) runs
``scripts/trial_top.tcl`` in the place-and-route tool on four threads. The
block sits in a top 10.368 um larger on each side. Each of the 691 signal
pins gets a port facing it at the top's edge, and each of the 104 free M7
tracks over a 20 um band in the middle of the block gets a bus net from a
port on the north edge to one on the south edge. The global router sent
most buses round the block even on a good abstract, so each bus net gets one
straight M7 guide and the detailed router decides whether it fits. The check
fails on a pin without an access point, a net not routed to its terminals
on M2 to M7, any DRC marker, and a bus net that leaves the band or runs more
than 1% past its crossing.

.. list-table:: Trial top, after (wall time of the make target, LEF made before)
   :header-rows: 1

   * - Release
     - Pins with an access point
     - Nets routed
     - Bus nets across the band
     - DRC markers
     - Wall time
   * - 1.0
     - 691 of 691
     - 795 of 795
     - 104 of 104
     - 0
     - 12.5 s
   * - 1.1
     - 691 of 691
     - 795 of 795
     - 104 of 104
     - 0
     - 12.7 s
   * - 1.2
     - 691 of 691
     - 795 of 795
     - 104 of 104
     - 0
     - 13.9 s

The same script on the LEFs of the copied build (``make trial-top
TRIAL_TOP_LEF=...``) reached every pin and gave 208 DRC markers in each
release, one on each side of every bus, all M7 metal spacing to the block.

Planted faults on copies of the 1.0 LEF, each with ``make trial-top
TRIAL_TOP_LEF=...``:

.. code-block:: text

   tests/faults/trial_top_corridor_narrowed.py   M7 corridor of the track at 92.880 um narrowed from 0.096 to 0.080 um
   FAIL drc                  1 DRC markers, see build/trial_top/corridor_narrowed/drc.rpt

   tests/faults/trial_top_notch_closed.py        notch of pin req_valid on M4 closed to 0.012 um from its sides and end
   FAIL access               pin access stopped (DRT-0073): No access point for u_block/req_valid

A notch closed right up to the pin's sides and end did not fail: both
routers reach a pin at the die edge along its own track from outside the
block, and metal that only touches the pin was not flagged. The fault
therefore leaves half a spacing.

The script also runs in OpenROAD (``openroad -no_init -no_splash -exit
scripts/trial_top.tcl``). There all three LEFs pass in 213 to 216 s, the
narrowed corridor fails with 101 markers and bus_52 not routed on M2 to M7,
and the closed notch fails at req_valid. Without the opening at the pins'
ends it stopped at cfg_clk. On the former 1.0 LEF it failed after 1,915 s
with 18,087 markers and none of the 104 buses routed on M2 to M7.

Layout views and hashes
-----------------------

The LEF of each release was rebuilt in a copy of the released build with
``make check-layout-views``, ``check-layout-views-r11`` and
``check-layout-views-1ghz``, and every layout view check ended with
``check_views: PASS (layout views only)``. ``make views`` was not run to
its end. It stops at the timing views, because the sign-off run copied for
1.0 did not read this DEF, the one for 1.1 holds no parasitics, and the
grade has none. The checkout is newer than the copied build, so make would
also have merged the GDS files and simulated the decap table again. We
held both with ``-o`` (and the nested makes with the same), since a merge
writes the time into the GDS. The 1.1 patch and repair keys were also
held: they predate the flow's present ``flow/settings.tcl``, so make would
have rerun the 1.1 patch and repair. The raw abstract of 1.1 that the step
read again was byte for byte the one before.

.. list-table:: SHA-256, first 12 digits, before and after
   :header-rows: 1

   * - File
     - Before
     - After
   * - ``build/pnr/7_eco.def`` (1.0)
     - f393870530e2
     - f393870530e2
   * - ``build/r11/pnr/9_r11.def`` (1.1)
     - fbe4711c3a94
     - fbe4711c3a94
   * - ``build/1ghz/pnr/7_eco.def`` (1.2)
     - aeb1e5a5a3f6
     - aeb1e5a5a3f6
   * - ``build/pnr/7_eco.gds`` (1.0)
     - 28545f3e40a4
     - 28545f3e40a4
   * - ``build/r11/pnr/9_r11.gds`` (1.1)
     - 29e7d556277f
     - 29e7d556277f
   * - ``build/1ghz/pnr/7_eco.gds`` (1.2)
     - 95542bc13929
     - 95542bc13929

Run V1: views of all three releases from a clean checkout
---------------------------------------------------------

V1 ran at d8b55d3 in a clean clone beside the lock folder with an empty
build folder, on four threads and four sign-off jobs, beside run S16 of
release 1.3 (79 min in all). For each release it built the layout (``make
eco``, ``eco-r11``, ``eco-1ghz``), timed it with ``signoff run ... --only
timing``, made and checked every view (``make views``, ``views-r11``,
``views-1ghz``), compared the slot views with release 1.0's, and ran the
trial top on its LEF.

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off timing (setup, hold)
     - Views check
     - Slot views against 1.0
     - Trial top
   * - 1.0
     - 8 of 8 passed; +151.4, +5.1 ps
     - check_views: PASS
     - (reference)
     - 691 pins, 795 nets, 104 buses, 0 DRC markers
   * - 1.1
     - 8 of 8 passed; +152.8, +5.1 ps
     - check_views: PASS
     - pins, bumps, grid rows and 693 PIN sections equal
     - 691 pins, 795 nets, 104 buses, 0 DRC markers
   * - 1.2
     - 8 of 8 passed; +44.4, +6.1 ps
     - check_views: PASS
     - pins, bumps, grid rows and 693 PIN sections equal
     - 691 pins, 795 nets, 104 buses, 0 DRC markers

Each timing figure equals its release run's (S8, S10, S14). The LEFs of 1.0
and 1.1 are the same file (SHA-256 56aecbbe1c68...), since the 1.1 patch
changed no metal near a pin or on M7 beside a free track; 1.2's differs
only in its obstructions (d999acc66ab9...).

.. list-table:: SHA-256 in V1, first 12 digits
   :header-rows: 1

   * - Release
     - DEF
     - GDS (no write time)
     - GDS layout against the release run's
   * - 1.0
     - f393870530e2
     - 00163a7c3a0e
     - equal to S14's build (strmcmp)
   * - 1.1
     - fbe4711c3a94
     - 71cf63641b10
     - equal to the earlier 1.1 build's (strmcmp)
   * - 1.2
     - aeb1e5a5a3f6
     - dd763115a34e
     - equal to S14's (strmcmp)

After V1, ``signoff run signoff/orne_vmu_1ghz.toml --only faults`` in the
same checkout caught all 10 of the grade's planted faults (1,371 s), with
the bump-view and deeper-pin fault scripts that now take the build as an
argument, so that release 1.3 can plant them too.

The DEF hashes are those of the releases. The GDS merge wrote the time
into each file until e46b0f1, so no earlier GDS kept its hash from one
build to the next. It now writes none, and each GDS above was compared in
layout with the one that the earlier runs wrote.

Open
----

- A node top whose global router sees the corridors as the trial's did must
  guide or pre-route its buses.
- A top already routed to release 1.0's former LEF must be checked against
  the new one, since 106 of its pins reached deeper than release 1.2's
  metal.
- The opening of 0.048 um at each pin's inner end leaves the block's own
  wire of that pin unobstructed. A top wire that enters it meets only the
  pin's own net, but the PIN section does not show that metal.

Release 1.2.1
-------------

Release 1.2.1 is commit d8b55d3, views only. It gives releases 1.0, 1.1 and
1.2 one LEF for their common slot. Each signal pin of the LEF is now only
its own shape at the die edge, and the block's wire in the pin's notch is
obstruction like the rest of its metal, so the PIN sections of the three
releases are equal and are compared as text. M7 is obstructed by one
0.032 um strip on each used track, after the LEF step has confirmed that
every M7 shape of the block beside a free track is one track's wire, so
that a 0.032 um top wire on a free track meets the kit's spacing. Only the
LEF and the views made from it change: every DEF keeps the hash of its
release, the GDS files are equal in layout, and sign-off reads no
abstract, so no verdict changes and no sign-off was run again.

Run V1 rebuilt the three releases from a clean checkout of that commit,
timed each with sign-off's timing checks, made every view with ``make
views``, ``views-r11`` and ``views-1ghz`` and checked them, compared the
slot views of 1.1 and 1.2 with 1.0's, and ran the trial top on each LEF
(section Run V1 above):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Release
     - Views and their check
     - Against release 1.0's views
     - Trial top on the LEF
   * - 1.0
     - check_views: PASS; DEF f393870530e2
     - (reference)
     - 691 of 691 pins reached, 104 of 104 buses across, 0 DRC markers
   * - 1.1
     - check_views: PASS; DEF fbe4711c3a94
     - size, 693 PIN sections, pin order, bumps and grid equal; LEF
       the same file as 1.0's
     - 691 of 691, 104 of 104, 0 markers
   * - 1.2
     - check_views: PASS; DEF aeb1e5a5a3f6
     - size, 693 PIN sections, pin order, bumps and grid equal
     - 691 of 691, 104 of 104, 0 markers

On the former LEFs the same trial top gave 208 DRC markers in each
release, M7 spacing on both sides of every bus, and release 1.2's PIN
sections differed from release 1.0's in 201 pins. The trial top fails on a
narrowed corridor and on a closed notch (planted in copies of the LEF). The
GDS merge now writes no time into the file, so a GDS keeps its hash from
build to build, and each GDS of V1 equals in layout the one of its release
run (strmcmp).

A node top already routed to release 1.0's former LEF must be checked
against the new one: that LEF joined the block's wire to 106 pins more
deeply than release 1.2's metal reaches (orne-vmu integration notes,
section The slot's abstract (release 1.2.1)).
