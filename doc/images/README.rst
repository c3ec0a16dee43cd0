Layout pictures
===============

These pictures are generated, not drawn. ``dte_top.png`` is the top level
after placement in run route-top-3 (final RTL, against the partition's final
routed views), made by ``make build/dte_top/3_place.png``
(``flow/dte_top/picture.tcl``) with the flow of commit b95ded1.
``dte_bank_group.png`` is the partition after placement, made by ``make
image-bg`` (``flow/common/layout_image.tcl``) in the final partition run of
commit 9e505ba. Both come from OpenROAD reading the DEF of the stage.

``dte_top_routed.png`` and ``dte_top_4800_routed.png`` are the two grades'
tops after routing, in layout held-4 of commit 13d7608 (run release-1.2.1
built the same final DEF files), made by ``make
picture-top`` and ``make GRADE=4800 picture-top`` from each top's final DEF,
at half the resolution and without the power grid.

``dte_top_eco1_cells.png`` is the spine of the ECO 1 top after run eco1-15,
made by ``make picture-eco1`` (``scripts/eco_picture.py``, KLayout) from the
release top's and the ECO top's final DEF files: start cells grey, the cells
that the ECO added or changed red, partitions blue, fill left out.
