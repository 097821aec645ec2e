Top grid
========

The top's whole run of the closure record read a static drop of 8.81% (VDD) and 9.77% (VSS) against its share of 1.5%. Sign-off loads each partition's current at the middle of each of its M6 pins, as its current report shows, where every pin's 9 to 13 mA entered the pin at the partition's centre line and reached the nearest 0.544 um M7 strap 1.5 um away::

   M6,133.7600,8.3640,M6,135.5040,8.3640,1.027e-02
   M6,135.5040,8.3640,M6,144.5600,8.3640,2.980e-03

The M7 strap then carried it to 2 um M8 straps 25 um apart, and those to the M9 straps. The new grid (specification, section Power) puts a bundle of M7 straps on each partition's centre line, an M8 strap of each net within 0.5 um of every pin, and M9 columns 22 um wide at the bump pitch. The kit allows M7 straps of at most 0.544 um and M8 and M9 straps of at most 2 um, which set the bundles' shape.

Estimates on the floorplan
--------------------------

Before layout, the grid was built on the top's floorplan and its drop read with OpenROAD's ``analyze_power_grid``, with each partition's power (89.7 mW a lane, 55.1 mW the egress partition) set on its instance and no power in the top's own cells. That script stays outside the repository, and its figures are estimates. With the old grid it read 61.5 mV (VDD) and 68.3 mV (VSS), close to sign-off's 61.7 and 68.4 mV.

.. list-table:: drop on the floorplan, VDD and VSS, with the partitions' power only
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - closure grid
     - 61.5
     - 68.3
   * - M7 bundles, thin M8, M9 columns of 16 um
     - 9.2
     - 6.9
   * - the same, M9 columns of 20 um
     - 8.2
     - 5.4
   * - the same, M9 columns of 16 um, the partitions' M6 pins 0.544 um wide
     - 7.7
     - 5.6
   * - the same, M9 columns of 22 um (built)
     - 7.6
     - 4.4
   * - the same, V8 cuts at 0.228 um
     - 7.9
     -

Wider M6 pins would have changed both partitions, so the columns were widened instead. Coarser V8 cuts would have cut the via count by three quarters for 0.4 mV, and were not taken, because 0.114 um is the pitch that the deck is known to pass.

Layout
------

The first layout put the M7 bundles in the core grid, so that they ran the die's full height across the spine and the strip, each with stacked vias to the rails below. The routed top then missed setup by 20.0 ps on ``u_lane3/cp_out[42]`` into ``u_dispatch.report[42]``, a wire across the spine that needed five slew buffers. The bundles and the partitions' own M7 pairs now stand in grids of the partitions (commit 834b8da), and the core's pairs keep their old places outside them. The top was rebuilt from its floorplan on the closure run's partition views (``THREADS=6``).

.. list-table:: flow reports, slow corner
   :header-rows: 1

   * - Figure
     - Closure
     - Bundles across the spine
     - Built
   * - router violations
     - 0
     - 0
     - 0
   * - final setup slack
     - +24.7 ps
     - -20.0 ps
     - +5.5 ps

Sign-off on that layout, ``signoff run signoff/esq.toml --only power,ir,grid,routing``::

   PASS  grid         7 of 7 items passed, 317 s
   PASS  power        4 of 4 items passed, 378 s
   PASS  routing      6 of 6 items passed, 811 s
   drop/VDD  1.0094 % (at most 1.5), 7.07 mV at u_lane3 (357.408, 78.564)
   drop/VSS  0.66657 % (at most 1.5), 4.67 mV at clkbuf_3_4__f__12967_ (281.664, 165.78)

The row ``esq:ir`` of the pending list was removed. DRC, LVS, slack and the other checks were not run on this layout. They run in the whole run of the top after the partitions are rebuilt.
