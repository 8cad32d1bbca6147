Release 1.3.1 metal route (MR1 to MR3)
======================================

Release 1.3.1 may change only M1 to M5 and the vias V0 to V4 of release 1.3.
The flow's incremental route removes each touched net's whole wire and moves
neighbours, so ``make metal-route-r131`` routes the changed nets in a scratch
session instead (see the team tools notes, section Release 1.3.1 metal
route). Its scratch DEF holds every unchanged net as special wiring with the
same shapes, and only the changed nets' new wiring is spliced back into the
edit's DEF. Before the release edit existed, we ran the stage on two test
edits of the release 1.3 base (DEF hash ``b5bd3bd2abf3``), each made in the
build folder by a short script and not kept. Both runs used four threads.

Held wiring
-----------

A regular wire in DEF reaches half its width beyond each end point, and a
special wire ends flush, so the scratch DEF writes each segment with its
ends moved out by that extension. Patches become ``+ RECT`` shapes and vias
keep their points. Clock trunks lose their non-default rule, which DEF does
not allow on a special net. We streamed the scratch DEF and the edit's DEF
of MR2 to GDS with the release merge, and the layer XOR between them was
empty on every layer. The place-and-route tool read the same special shapes
as the rectangles that the script wrote.

DEF carries no dont_touch, so the session that writes ``9_r131`` from the
spliced DEF would have left every flag off (3,464 cells and 424 nets of the
edit's database in MR1). A session on ``8_edit.odb`` now lists the flags and
the writing session sets them again.

Runs
----

MR1 moves the read multiplexer's pin of REVISION bit 0 (``_49130_/B3``) from
the TIELO net to the TIEHI twin's net, and connects ``spare_6_AND2x2_0`` to
``net3187`` and ``net3188`` with its output on the sink ``_34736_/A``, taken
off ``_15294_``. MR2 makes the same REVISION move and connects 60 logic
spares of the islands 5, 16, 17, 18 and 29 near the stall counters, each on
nearby nets that lie on M2 to M5 in the base, with its output on a nearby
sink.

.. list-table::
   :header-rows: 1

   * - Run
     - Changed nets
     - Routed
     - One pin
     - Router DRC
     - Unchanged NETS entries equal
     - Shapes on V5 to M9
     - Changed wire (um) before, after
     - Stage time (s)
   * - MR1
     - 7
     - 6
     - 1
     - 0
     - 45,239 of 45,239
     - 36,375, none lost or added
     - 47.2, 58.2
     - 37
   * - MR2
     - 317
     - 304
     - 13
     - 0
     - 44,988 of 44,988
     - 36,375, none lost or added
     - 2,719.7, 4,835.7
     - 45

Stage time includes the GDS merge. In MR2 the scratch session
took 6.4 s, of which 4.9 s was detailed routing, and the router's rule
check of the whole spliced layout about 1 s. Both runs gave the same ``9_r131.def`` when
repeated, and MR1 gave it with two threads too. The changed nets' wire of
MR2 by layer:

.. code-block:: text

   all changed nets (base)      M2 580.256, M3 704.178, M4 969.598, M5 465.648
   all changed nets (9_r131)    M2 842.703, M3 1343.385, M4 2104.588, M5 545.040

No changed-net wire came closer to a clock trunk than the trunk's spacing
rule (255 trunk wires). On the MR2 layout, sign-off's frozen check passed
its 13 items (base layers, ports, pins, pin order, outline and the layers
V5 to M9), with ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0 and ``nets_rerouted`` at 312, and its routing check
passed its 6 items.

The mask list of MR2 against release 1.3:

.. code-block:: text

      layer  name               XOR area um2   shapes  status
     20/0    M2 drawing              18.0048    10090  changed
     21/0    V1 drawing               0.3237      999  changed
     25/0    V2 drawing               0.7326     2261  changed
     30/0    M3 drawing              26.9762     5989  changed
     35/0    V3 drawing               0.5750     1331  changed
     40/0    M4 drawing              59.7758     2476  changed
     45/0    V4 drawing               0.2402      417  changed
     50/0    M5 drawing              23.1000      623  changed

The layer XOR took 2 min 17 s for MR1, and 60 s for release 1.3's GDS
against itself.

Release edit (MR3)
------------------

The release edit of the counters and REVISION (171 changed nets) then ran
through the same stage on four threads: 168 nets routed, 3 left with one
pin, no marker after the scratch route or in the whole spliced layout, no
antenna violation or wiring fault on a changed net, 45,123 unchanged NETS
entries equal to the edit's and the 36,375 shapes on V5 to M9 equal to the
base's. The scratch session took 6.3 s. The changed nets' wire moved up to
M4 and M5, since the spares lie in islands away from the counters:

.. code-block:: text

   all changed nets (base)      M2 140.364, M3 105.399, M4 51.321, M5 6.336
   all changed nets (9_r131)    M2 47.853, M3 54.108, M4 597.468, M5 522.048

The release build of the same stage gave the same ``9_r131.def`` (SHA-256
``6742b0606e7c``) and ``9_r131.gds``. The mask list names M2 to M5 and V1 to
V4 only, with the top cell's labels unchanged:

.. code-block:: text

      layer  name               XOR area um2   shapes  status
     20/0    M2 drawing               2.4145     3936  changed
     21/0    V1 drawing               0.2012      621  changed
     25/0    V2 drawing               0.2676      826  changed
     30/0    M3 drawing               2.4921     2905  changed
     35/0    V3 drawing               0.2648      613  changed
     40/0    M4 drawing              14.7767     1769  changed
     45/0    V4 drawing               0.2909      505  changed
     50/0    M5 drawing              12.6258      778  changed

Failed attempts
---------------

The first MR2 edit took nearby nets without regard to their layers. The
stage stopped before routing with 70 changed nets that reach V5 or above in
the base, named one by one, as it should.

We then tried to keep new wires at the trunks' rule spacing with DEF
blockages of that spacing over the trunk wires. The router counted each
blockage against the trunk's own special wire and left 1,184 markers (911
end-of-line keep-outs, 255 shorts), so the blockages were dropped and the
spacing is only counted in the report.

Planted faults
--------------

- A clock trunk with M6 and M7 wiring (``cfg_clk``) added to the changed
  list stops the stage before routing (``1 changed nets reach V5 or
  above: cfg_clk``). This is a fault of the sign-off configuration.
- A net left off the list whose pins changed stops it too (``3 nets differ
  from the base but are not in`` the list).
- An M3 segment of another net copied into a changed net of the spliced DEF
  gave 5 markers in the whole-layout check and a wiring fault on that net.
- One unchanged net's M6 segment moved by a track fails the comparison as a
  changed NETS entry and as one held shape lost and one added.
- One M7 box added to the 1.3.1 GDS fails the mask list (``70/0 (M7
  drawing)``). This is a fault of the sign-off configuration, and
  ``signoff run --only faults`` caught both of its faults.
- A label added to the top cell on M4 shows as a changed M4 label.

Not checked
-----------

Timing, equivalence and the spare assignment were not run on the test
edits, which are not the release edit. The scratch session cannot see the
trunks' spacing rule, so only the count in the report guards it.
``9_r131.v`` is written from the DEF and lists its wires in another order
than ``8_edit.v``, with the same connections.
