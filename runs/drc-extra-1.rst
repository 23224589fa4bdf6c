The kit's extra DRC rules in strips
===================================

Sign-off runs the kit's main DRC deck and leaves the extra rules (the
``sg13g2_maximal`` deck) out on a design of over 10,000 cells, at a release
too. On the whole die the deck had not finished after 2 h 47 min flat on one
core (signoff-2 layout), nor after 2 h 44 min in its deep mode on three
threads (route-3 layout). It has no tiling mode of its own.

``scripts/drc_extra.sh`` now cuts the top cell into vertical strips with a
30 um halo (``scripts/drc_windows.py``), runs the unchanged deck in deep mode
on each strip as a layout of its own, side by side, and merges the reports.
A marker counts only in the strip whose core holds the centre of its box,
and a marker that the deep mode keeps once for a cell is mapped to every
placement of that cell in the strip. A strip whose run fails, times out or
does not print the deck's completion line fails the check. Rules that reach
further than the halo (pads, LBE, MIM area, seal ring) can only fire on
layers that the block does not draw, and the summary says so for each.
``make drc_extra_bad`` runs the check on a generated layout with four known
markers, one of them across a strip edge, and it fails with exactly those.
The summaries of the two runs below are in runs/drc-extra-1-base.txt and
runs/drc-extra-1-inhibit.txt.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - strips, runs at a time
     - time
     - markers in the strip cores
     - markers set aside in halos
   * - route-7 final GDS (base, release 1.0)
     - 8, 3
     - 5,015 s (84 min), beside the release run
     - 0
     - 24,089
   * - inhibit revision's final GDS (release 1.0)
     - 8, 8
     - 2,094 s (35 min), beside the CI run
     - 0
     - 24,097

Every one of the markers set aside, on either layout, lies within 0.035 um
of the edge where its strip was cut, so each comes from a shape that the cut
made; a real marker there would also lie in the core of the next strip and
count there.

The first merge of the base's strips stopped on a cell that the cut had
split (``RM_IHPSG13_1P_COLUMN_256$2``), which the deep-mode report names by
a numbered context rather than by an orientation. The merge now places such
a cell by the references that the report keeps for it. The eight strip
reports of the base were merged again with the fixed script, without
running the deck again; the inhibit revision's run used the fixed script
from the start.

Not checked
-----------

Metal density is not in this deck, and the kit checks it with a deck of its
own, which is not run: the block carries no fill, which the chip adds
(doc/integration.rst). Rules that select whole polygons by interaction,
holes or extents see each polygon cut 30 um past the core of its strip.
