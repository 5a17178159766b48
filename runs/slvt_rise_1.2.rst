SLVT rise of release 1.2 traced to the spares at detailed placement
=================================================================

Release 1.2 has 1,928 SLVT cells against 451 in 1.1. The rise starts at the detailed placement
stage, which left 2,411 SLVT cells against 497 in 1.1 (``cells_power_1.2``). This run asked whether
the spare cells, the one new stage ahead of it, are the cause.

Method
------

A scratch copy of the tree at 16428d3 (flow as in release 1.2) took the stage databases of the
main build up to global placement (``build/flow/synth`` to ``4_global_place``, byte for byte those
of the release build, DEF md5 cfef9df5 at the end). Its ``4_spares.odb`` was then replaced by
``4_global_place.odb``, so that the same global placement went on without spares, and ``make place``
and ``make build/flow/7_clock_tree.odb`` ran on four threads (18 s and 78 s). The SLVT cells were
counted in each stage's DEF (``_SL`` masters); slack and repair rows come from the stage logs and
summaries. This is an experiment on the flow, not a layout to keep, and nothing of it is committed
but this record.

Result
------

.. list-table:: The same global placement with and without the spare modules
   :header-rows: 1

   * - Stage
     - With spares (release 1.2)
     - Without spares
     - Release 1.1
   * - detailed placement: first repair pass
     - -78.1 to +77.8 ps, 4,281 cells resized
     - -78.3 to +49.0 ps, 3,382 cells resized
     - -78 to +49.0 ps, 3,382 cells resized
   * - detailed placement: end of repair
     - +85.3 ps
     - +47.4 ps
     -
   * - detailed placement: SLVT cells
     - 2,411
     - 497
     - 497
   * - clock tree: setup repair
     - starts at +46.2 ps and changes nothing
     - starts at +3.3 ps and resizes 3,833 cells (559 threshold swaps) to +47.5 ps
     - brought the count to 300
   * - clock tree: SLVT cells
     - 2,411
     - 262
     - 300
   * - clock tree: setup slack, flow estimate
     - +41.2 ps
     - +40.9 ps
     -

Without the spares, the flow of 1.2 repeats the repair of 1.1 to the cell: the same 3,382 cells in
the first pass to +49.0 ps, and the same 497 SLVT cells after detailed placement. With the spares in
place, the repair at detailed placement sizes all cells together and ends at +85.3 ps, about 38 ps
past what the same stage reaches without them, with five times the SLVT cells. After the clock tree
no endpoint is then near failing, so the tree stage's setup repair, which in 1.1 and in the run
without spares sized the cells again and took SLVT back to 300 or 262, leaves everything as it is.
The leakage stage later brings 1.2 down to 1,928.

So the spares cause the rise, through the repair's larger first step at detailed placement and the
tree stage's repair having nothing left to do. Which property of the spares steers the repair was
not isolated: their 1,406 cells displace others in legalization, and their 74 tie nets draw the
sizer's warning RSZ-9918 at each repair, but neither was tried alone. The setup slack after the tree
is the same within 0.3 ps either way.

Not done
--------

No flow change was made: the release 1.2 layout is signed off, and a change at detailed placement
(for example repairing only the failing paths there, or running the leakage stage's threshold
recovery earlier) would move every later stage. Routing, the ECO and sign-off were not run on the
layout without spares.
