First synthesis: the lane count
===============================

The plan lets the first synthesis choose ``LANES``: whichever form comes
nearer 80,000 placed cells in all is built. ``make count`` synthesizes the
tile at four lanes (variant ``lanes4``) and at two (the base variant), and
the top with the tiles as black boxes, then counts the kit's cells without
ABC's buffers (``flow/common/count_cells.py``). The RTL was that of commit
``cf00059`` except for the lane's adders, which were later rewritten as
vector steps with the same logic.

From ``build/cadc_tile/count.txt``::

   level                  copies    cells  ABC buffers   placed  flops   area um2
   cadc_tile, 4 lanes          4    23020         1477    21543   2021     274441
   cadc_top                    1    13217         1058    12159   3306     242048
   placed cells in all, counting each copy: 98331
   cadc_tile, 2 lanes          4    15773         1049    14724   1645     198459
   placed cells in all, counting each copy: 71055

===========  ===========  ============  ==================
Form         Tile cells   Block cells   Distance to 80,000
===========  ===========  ============  ==================
four lanes   21,543       98,331        18,331
two lanes    14,724       71,055        8,945
===========  ===========  ============  ==================

The lanes are larger than the estimate of 17,000 cells a tile, mostly in
the two multipliers and the prefix adders that the 7.142 ns clock needs.
An earlier floorplan of the four-lane tile, on the first lane RTL, had
23,182 cells and pointed the same way. So the design is built with
``LANES = 2``. A row takes 1,040 cycles against the goal of 528, and that
goal stands as a listed miss. The limit was later stated as the
specification's formula, 2,048/L + 16 cycles at the built lane count, which
1,040 cycles meets (plan, "Two-lane form").

Not run: a count after placement (with the tree and repair buffers), which
the rule does not use.
