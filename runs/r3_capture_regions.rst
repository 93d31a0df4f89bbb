R3: capture cells in channel regions
====================================

Each macro's capture flops, and the two cells of logic ahead of them, were
put in a placement region spanning the macro's width in the channel its pins
face. The first try stopped in detailed placement, with 10 cells that could
not be placed, all at the spine edge of a region. The two macros of a column
face one channel and had been given two regions with the same box. Rows
covered by two regions go to one of them only, so the macros were given one
shared region.

The next run was much worse, with a window read slack of -0.851 ns and capture
cells up to 1,112 um from the pins. The scan swap rebuilds every flop as a new
instance, and the new flops had lost their region. The enable logic stayed in
the channels and the flops went elsewhere. Once the swap kept the region, the
flops stayed in the channel, but anywhere along its 784 um::

   figure window_read_slack_ns -0.843
   figure window_capture_distance_um max 789.4 mean 223.2 over 512 loads, 0 loads not on a flop

A region as wide as the macro does not keep a bit next to its own pin.
Fix for R4: place each capture flop and its enable logic on legal sites
level with its pin, on the two rows past the halo, and fix them there.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3, regions kept
   * - Window read slack (ns)
     - 0.428
     - -0.843
   * - Window capture distance max / mean (um)
     - 602.5 / 101.1
     - 789.4 / 223.2
   * - sbuf read slack (ns)
     - 0.567
     - 0.606
