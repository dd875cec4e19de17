Abstract keep-out: abstract_keepout
===================================

The release 1.0 abstract (views of signoff_b) obstructed the 15 x 15 um
north-east keep-out on every layer up to M9 and on Pad. write_abstract_lef
copies the floorplan's keep-out obstructions out of the database into OBS, so
a chip could neither place its own macro there nor route to one. The
database keeps those obstructions, because they hold the block's own router
out of the corner.

Fix
---

The constraints step of flow/views.tcl now cuts every OBS rectangle of the
written abstract back to its parts outside the keep-out. It takes the
keep-out from the placement blockage at the die's north-east corner in the
database and stops on a pin shape in the keep-out or on an OBS line that is
not a plain RECT. The abstract still declares no SYMMETRY, since R0 is the
only orientation that was built and checked.

Inputs: release 1.0's final.odb and final.spef (signoff_b), the views
constraints step in func mode into a views folder of its own, with the
release Liberty models and shift SDC beside it. The step reported::

    views: keep-out x 216.984 to 231.984 um, y 150.780 to 165.780 um left open in the abstract, 16 OBS shapes cut back, OBS left on {LVTN LVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7}, none left on {M8 M9 Pad}
    views: constraints func, 265.33 s elapsed, 3737528 kB peak

The written func SDC is identical to the release one. The abstract differs
from the release one only in those 16 rectangles, four of which keep a part
outside the keep-out, and in the LAYER lines of M8, M9 and Pad, which are
left without a shape.

View check
----------

make check-views now fails on any obstruction in the keep-out, on every
layer, and checks that M1 to M7 still carry obstructions and that the
abstract declares no SYMMETRY. The pin check in the keep-out was already
there.

===========================  ==========================================  ==========================================
check                        release 1.0 abstract                        new abstract
===========================  ==========================================  ==========================================
OBS shapes in the keep-out   16 (M1 3, M2 1, M3 5, M4 to M9 and Pad 1)   0
make check-views             fails, 10 failures                          passes
===========================  ==========================================  ==========================================

make check-views-bad-input has a second case, a copy of the abstract with
one 1 x 1 um M4 rectangle at the centre of the keep-out, and it fails as it
must::

    check_views: FAIL  obstruction shapes inside the north-east keep-out on M4: 1
    check-views-bad-input: the check failed on an obstruction in the keep-out, as it must

Placement in a chip
-------------------

make abstract-placement (flow/abstract_placement.tcl) reads the kit's
technology and cell LEFs, the abstract and a 15 x 15 um stand-in macro
written into the work folder at run time, builds a die of 279.396 x
187.380 um around the block and places the block at R0 at (10.8, 10.8) um.
The run on the new abstract reported::

    abstract_placement: place_macro u_block MY: placed, orientation MY
    abstract_placement: abstract shapes in the keep-out: 0
    abstract_placement: check_placement, stand-in east of the block: passes
    [WARNING DPL-0005] Overlap check failed (1).
     u_buffer (BUFx2_ASAP7_75t_L) overlaps u_block (fulmar_rzf)
    abstract_placement: check_placement, buffer in the keep-out: fails (DPL-0033)
    abstract_placement: u_buffer at 228.852 176.580 after detailed_placement
    abstract_placement: check_placement, buffer after detailed_placement: passes
    [ERROR MPL-0041] Couldn't place u_monitor. Found overlap with other macros: u_block.
    abstract_placement: place_macro u_monitor in the keep-out: error MPL-0041
    abstract_placement: check_placement, stand-in in the block's interior -allow_overlap: passes
    abstract_placement: place_macro u_monitor in the keep-out -allow_overlap: placed
    abstract_placement: u_monitor at 227.784 161.580, status LOCKED
    abstract_placement: check_placement, stand-in in the keep-out -allow_overlap: passes

The macro placer sees the block's full SIZE rectangle and rejects the
stand-in in the corner unless the overlap is allowed. check_placement passes
the stand-in in the keep-out, but it passes it equally 100 um inside the
block, so it does not compare macros with each other and its pass says
nothing about the pair. For standard cells the detailed placer also treats
the corner as the block's: a buffer in it is reported as an overlap with
u_block, and detailed_placement moves it to the block's north edge. The
place_macro call at MY was accepted although the abstract declares no
SYMMETRY. The same run on the release abstract gives the same placement
results and 16 abstract shapes in the keep-out.

Not checked
-----------

- No route to a pin in the keep-out was run, so that the chip's router can
  reach a macro there rests on the abstract having no shape in the corner.
- Only OpenROAD's place_macro, check_placement and detailed_placement were
  tried. Other placers, and an OVERLAP layer in a chip's own technology LEF,
  were not.
- The Liberty models and the shift SDC beside the new abstract are the
  release ones, not written again. make views as a whole was not run.
- The POLYGON and pin cases of the views step were tried once by hand on
  edited copies of the abstract (both stop the step). Neither has a make
  target.
