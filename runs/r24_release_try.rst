R24 Release try of 1.4: stopped at the top's placement
=======================================================

``make signoff RECORD=1`` ran on a clean clone of commit ``da89e1a`` with an
empty ``build/``, from 15:57:21 UTC. (A first start on ``60716ef`` at
15:50 was stopped after seven minutes to take in the bank's memory clock
fix of ``da89e1a``.) It built the bank through its timing ECO stage and its
views, and stopped at 16:16:03 UTC in the top's global placement:

.. code-block:: text

   spare_cells: 32 groups after splitting the most crowded tiles, 24 of them in tiles of 339 cells or more (aim 24, 1.5% of the cells)
   spare_cells: groups added for distance: 0, largest planned distance 154.1 um
   spare_cells: largest distance from a cell to the nearest group 152.0 um (input635), target 150 um
   Error: global_place.tcl, 78 spare_cells: a cell lies 152.0 um from the nearest group, over the 150 um target

The register file change of ``aba6547`` moved the top's placement, and the
spare groups were capped at 32 by the upper share of 2% counted on the
16,288 placed cells, while the final share is judged on about 20,000 cells
after the tree and the repairs. Commit ``67e7c29`` lets the top's upper
bound count 15% more cells than placed; on R24's placement the top then
takes 37 groups with its farthest cell 134.1 um from one.

The bank of this run was complete, and its release bars were run on it
after the stop: every check passed but the record, which the run had not
written yet (``power_mw`` 5.7625 mW against release 1.3's recorded
9.7926 mW). The other steps started after the stop found no top to check
and are not counted.
