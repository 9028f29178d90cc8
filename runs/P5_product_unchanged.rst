.. -----------------------------------------------------------------------------
.. P5_product_unchanged.rst
.. Product outline rebuilt against release 1.3
.. -----------------------------------------------------------------------------

========================================================
Run record: release 1.4, the product outline against 1.3
========================================================

1 Run
=====

Release 1.4 makes the outline a setting of the flow: the product's core size
and macro arrangement moved from ``flow/settings.tcl`` and
``flow/floorplan.tcl`` into ``flow/outline_product.tcl`` and
``flow/floorplan_product.tcl``, and the supply feed points of its sign-off
into ``signoff/orr_product_supply.toml``. To show that the product's layouts
did not change, ``make gds eco`` and the flight revision's views
(``build/eco/eco.odb``) were run on commit ``70cda46``, the first commit of
that change, and on a work tree of release 1.3 (tag ``v1.3``, commit
``110da64``), each in its own build folder from empty, at 8 layout threads.
Later commits of release 1.4 change the product's flow files only in comments
and in files that its stages do not read.

2 Result
========

Every file below is equal, compared with ``cmp``. The GDS files differ only in
their header, so they were compared layer by layer with the mask comparison's
script (``scripts/mask_diff.py``, as ``make mask-diff`` runs it), with the
release 1.3 file as base: 35 layers compared, 0 differ, on the base and on
the flight revision.

=====================================  ========  ========
File                                   Base      Flight
=====================================  ========  ========
Synthesized netlist                    equal     equal
Final DEF                              equal     equal
Final netlist                          equal     equal
Nominal SPEF                           equal     equal
GDS, layer by layer                    equal     equal
=====================================  ========  ========

The script's last lines on the base were::

    Masks that differ:
      none

    35 layers compared, 0 differ, 0 of them masks
    MASK DIFF PASS

The release run R6, on a clean clone of commit ``bfea907``, built the product
again: its synthesized and final netlists, final DEF and SPEF of both
revisions equal release 1.3's byte for byte, and both GDS files equal them on
all 35 layers.

Because the layouts are release 1.3's, sign-offs S7 to S10 stand for the
product outline of release 1.4. R6 ran the four product sign-offs again from
the clean clone (S13 to S16, record ``R6_release.rst``).
