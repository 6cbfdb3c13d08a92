Top, first placement
====================

The first placement of ``wue_top`` on the partitions' placed views (LEF
abstracts, and one Liberty view per corner written in a session of its
own), at SS with ideal clocks.

.. image:: wue_top_place.png
   :width: 480

The ingress stands as a full-height column on the west, the four banks in a
two-by-two array east of it, and the top's own cells in the 56 um strip
along the north edge. The egress registers cluster under the two groups of
``wout_`` pins.

Run 1 of the placement read WNS -3,253 ps. Its scan chains were stitched
wrongly (chains 0 to 4 alternated between ``clk`` and ``pclk``), because
timing-driven global placement had already buffered the ``scan_in`` nets
and hidden the partition pins behind the buffers. The stitching script now
traces through those buffers and removes them once they drive nothing.
Run 2 follows.

Lines from the reports of run 2::

    WNS +109.15 ps, TNS 0 at SS
    worst path: wout_ready (500 ps input delay) to the egress port_data registers
    chains: 542, 543, 543, 543 flops on clk, 361 on pclk
    floorplan: every channel within 12.0 um (6.048 between columns, 6.48 between rows)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - WNS, TNS at SS
     - -3,253 ps
     - +109 ps, 0
   * - hold at SS (before the clock tree)
     - not read
     - -4.1 ps
   * - die
     - 413.856 x 276.480 um (114,423 um2)
     - same
   * - strip utilization
     - 
     - 7.1%

Open after this run: ``scan_en`` and ``test_mode`` are not buffered, so about
2,590 pins break the 160 ps transition limit. Hold at FF, the shift mode and
IR drop were not run. Every figure rests on untreed partition views and the
SRAM's typical-only model, so it is an estimate.
