Layout pictures
===============

These pictures are generated, not drawn. ``dte_top.png`` is the top level
after placement, made by ``make place-top`` (``flow/dte_top/picture.tcl``)
at commit 75d2a6e against the partition's placed views. ``dte_bank_group.png``
is the partition after placement, made by ``make image-bg``
(``flow/common/layout_image.tcl``) in the final partition run of commit
9e505ba. Both come from OpenROAD reading the DEF of the stage.
