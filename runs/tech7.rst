Seven-layer technology
======================

The product stack ends at M7, so the block is built on a platform derived from
the installed ASAP7 kit by ``flow/tech/make_tech7.py`` (``make -C flow tech``).
The script copies nothing into the repository. It writes ``build/tech7/``, links
every kit file it does not change, and rewrites six files by deleting lines or
blocks only.

The script reported the removals below.

=============================  ========  ==================================================
File                           Removed   Items
=============================  ========  ==================================================
technology LEF                 12        layers V7, M8, V8, M9, V9, Pad; vias VIA78,
                                         VIA89, VIA9Pad; via rules M8_M7, M9_M8, Pad_M9
``setRC.tcl``                  2         via resistances of V7 and V8
``openRoad/make_tracks.tcl``   3         tracks of M8, M9 and Pad
``KLayout/asap7.lyt``          17        layer map entries of M8, M9, V7, V8, V9 (drawing,
                                         label, pin), connections M7-V7-M8, M8-V8-M9,
                                         M9-V9-Pad, and their symbols
``KLayout/asap7.lyp``          19        layer properties of GDS layers 75, 80, 85, 90, 95
``config.mk``                  0         ``TECH_LEF`` names the derived LEF
=============================  ========  ==================================================

The only text added is the derived LEF's name, in ``config.mk`` and in the
``lef-files`` entry of the ``.lyt``. Pad, the kit's bump layer above M9, has no
GDS layer in the map and no via once V9 is gone, and it is removed too, for the
reason given in section 3. The extraction rules (``rcx_patterns.rules``) are linked unchanged. They
describe ten layers, and OpenRCX read them without complaint on the derived
technology, since no wire lies above M7.

1. Check of the platform
------------------------

The derived platform was run once through the stock ORFS flow to GDS with the
kit's small example design, to see every stage accept it before the block used
it. Detailed routing, the OpenRCX extraction of the final report and the KLayout
merge all completed::

    [INFO DRT-0198] Complete detail routing.
    [INFO RCX-0435] Reading extraction model file .../build/tech7/rcx_patterns.rules ...
    [INFO RCX-0443] 441 nets finished

The merged GDS carried GDS layers 19 to 70 and the cell layers, and nothing on
75, 80, 85, 90 or 95. This check used the first version of the script, which
kept Pad, and the example put no wire on M7 (section 3).

2. Not checked
--------------

The flow's KLayout DRC deck was not run on the derived platform, and LVS was
not run. Both are left for the sign-off run on the routed block.

3. Pad layer and track assignment
---------------------------------

With Pad kept, detailed routing of the block crashed at the start of track
assignment on every database, placed ones included
(``runs/clock_tree_and_route.rst``)::

    [INFO DRT-0181] Start track assignment.
    Signal 11 received
     2# drt::FlexTAWorker::assignIroute_availTracks(drt::taPin*, int&, int&, int&)

The detailed router numbers cut and routing layers alternately, and puts a cut
layer of its own, which has no via, between two routing layers that are
adjacent in the LEF. Pad, a routing layer, then stood right above M7 with such a
cut layer between them. For a wire on a unidirectional layer, track assignment
reads the default via of the cut layer above it to keep vias inside the die,
and for an M7 wire that via did not exist. The kit's example had no wire on M7,
so it routed.

Pad is therefore removed with the upper layers. The global routes of the
routed-timing database were written to DEF, read again with the technology LEF
without Pad, and routed: track assignment completed (287,379 vertical and
217,262 horizontal wires) and detailed routing started its first iteration::

    [INFO DRT-0182] Complete track assignment.
    [INFO DRT-0194] Start detail routing.
