Runs
====

Each row is a run that decided something. Slacks are at the slow corner
for setup and the fast corner for hold, in ns. Placement rows use ideal
clocks and placement parasitics, so their figures are estimates. Sign-off
rows are ``signoff run`` on the routed database, with extracted parasitics.
The record beside a row gives the cause and the fix.

RUN_TABLE

Records
-------

* First synthesis: the lane count (``first_synthesis.rst``)
* Tile placement (``tile_placement.rst``)
* Top placement on the four-lane tile (``top_placement.rst``)
* First full pass of the tile (``tile_first_pass.rst``)
