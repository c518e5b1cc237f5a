Runs
====

Each row is one run of a level's flow. Timing is at SS (0.63 V, 100 C) with
scan flops, clock gates, 5% OCV (10% on the RAMs, which have a typical view
only, so these figures are estimates) and 30 ps of setup uncertainty. Before
the clock tree the clocks are ideal. Overflow and DRC count are empty until
a run reaches global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - :doc:`trial_placement` 1
     - slice
     - before ``a7be668``
     - placement
     - -5.1
     - -5.1
     - +19.3
     -
     -
     - 152.7 x 118.0 um, 54.0%
   * - :doc:`trial_placement` 2
     - slice
     - ``9c28213``
     - placement
     - +36.3
     - 0
     - +19.4
     -
     -
     - 153.6 x 118.0 um, 54.0%
   * - :doc:`trial_placement` 3
     - top
     - ``9c28213``
     - placement
     - +32.1
     - 0
     -
     -
     -
     - 741.1 x 138.0 um
   * - :doc:`strip_aspect` 1
     - top
     - before ``d823eb2``
     - placement
     - -23.4
     - -159.4
     -
     -
     -
     - 828.8 x 138.0 um
   * - :doc:`strip_aspect` 2
     - top
     - ``d823eb2``
     - placement
     - +69.5
     - 0
     -
     -
     -
     - 828.8 x 138.0 um
   * - :doc:`top_route` 1
     - top
     - after ``68c9b4e``
     - detailed route
     - +10.9
     - 0
     - +15.0
     - 1
     - 203
     - 828.8 x 138.0 um, 72.0%
   * - :doc:`top_route` 2
     - top
     - after ``68c9b4e``
     - GDS
     - +26.0
     - 0
     - +13.7
     - 0
     - 0
     - 828.8 x 138.0 um, 72.0%
   * - :doc:`ram_clock_pins` 1
     - slice
     - after ``68c9b4e``
     - clock tree
     - -1136.9
     - -168113.5
     - +10.1
     -
     -
     - 153.6 x 118.0 um
   * - :doc:`ram_clock_pins` 2
     - slice
     - after ``68c9b4e``
     - clock tree
     - -65.2
     - -347.5
     - +10.6
     -
     -
     - 153.6 x 118.0 um
   * - :doc:`ram_clock_pins` 3
     - slice
     - after ``68c9b4e``
     - clock tree
     - +28.6
     - 0
     - +10.2
     -
     -
     - 153.6 x 118.0 um, 54%
   * - :doc:`slice_route` 1
     - slice
     - after ``68c9b4e``
     - GDS, sign-off
     - +26.2
     - 0
     - +8.7
     - 0
     - 0
     - 153.6 x 118.0 um, 54.7%
   * - :doc:`signoff_runs` clean build
     - slice
     - ``c58ea79``
     - GDS, sign-off
     - +28.0
     - 0
     - +7.5
     - 0
     - 0
     - 153.6 x 118.0 um, 54.7%
   * - :doc:`signoff_runs` clean build
     - top
     - ``c58ea79``
     - GDS, sign-off
     - +11.1
     - 0
     - +10.9
     - 0
     - 0
     - 828.8 x 138.0 um, 72.3%
   * - :doc:`release` release 1.0
     - slice
     - ``c0a7803``, signed off at ``466e18a``
     - GDS, sign-off with the release bars
     - +28.0
     - 0
     - +7.5
     - 0
     - 0
     - 153.6 x 118.0 um, 54.7%
   * - :doc:`release` release 1.0
     - top
     - ``c0a7803``, signed off at ``466e18a``
     - GDS, sign-off with the release bars
     - +14.8
     - 0
     - +11.6
     - 0
     - 0
     - 828.8 x 138.0 um, 72.5%
   * - :doc:`release_1_1` clamp trial
     - top
     - an edit of ``flow/eco/edit.tcl`` before ``6743d5c``, not committed
     - ECO routed, final report only
     - -522.2
     - -32,869.6
     - +13.3
     - not read
     - not read
     - 828.8 x 138.0 um
   * - :doc:`release_1_1` release 1.1
     - slice
     - ``738c24d``, release 1.0's layout
     - GDS, sign-off with the release bars
     - +28.0
     - 0
     - +7.5
     - 0
     - 0
     - 153.6 x 118.0 um, 54.7%
   * - :doc:`release_1_1` release 1.1
     - top
     - ``738c24d``, ECO of release 1.0
     - GDS, sign-off with the release bars
     - +14.8
     - 0
     - +11.6
     - 0
     - 0
     - 828.8 x 138.0 um, 72.5%
   * - :doc:`release_1_2` first placement
     - top
     - an edit of ``flow/top/clamps.tcl`` before ``717991c``, not committed
     - placement; the 16 clamps that drive ``scan_out`` ports were left
       unbuffered, 424 ps of slew at the clamp
     - +11.8
     - 0
     -
     -
     -
     - 828.8 x 138.0 um
   * - :doc:`release_1_2` placement
     - top
     - ``717991c``
     - placement, a buffer after each clamp on a port
     - +60.5
     - 0
     -
     -
     -
     - 828.8 x 138.0 um
   * - :doc:`release_1_2` release 1.2
     - slice
     - ``9a4a7d8``, release 1.0's layout
     - GDS, sign-off with the release bars
     - +28.0
     - 0
     - +7.5
     - 0
     - 0
     - 153.6 x 118.0 um, 54.7%
   * - :doc:`release_1_2` release 1.2
     - top
     - ``9a4a7d8``, full flow
     - GDS, sign-off with the release bars
     - +25.0
     - 0
     - +12.3
     - 4 tracks over the adjusted capacity, all with free tracks
     - 0
     - 828.8 x 138.0 um, 72.4%
   * - :doc:`release_1_3` first spread
     - top
     - a spread before ``ad7698e``, not committed: the candidate covering
       most points first, 28 clusters
     - placement; the repair took the target as out of reach and stopped
       early
     - -131.4
     - -4935.4
     -
     -
     -
     - 828.8 x 138.0 um
   * - :doc:`release_1_3` routed
     - top
     - ``ad7698e``
     - GDS; the scan check found fewer scan flops than release 1.2 (plain
       flops left by the swap)
     - +15.7
     - 0
     - +12.8
     - 0
     - not run
     - 828.8 x 138.0 um
   * - :doc:`release_1_3` held copies
     - top
     - ``4c309be``
     - GDS; sign-off ``electrical`` failed, 41 scan enables at 354 ps
     - +45.1
     - 0
     - +13.4
     - 0
     - 0
     - 828.8 x 138.0 um
   * - :doc:`release_1_3` release 1.3
     - slice
     - ``491770e``, full flow
     - GDS, sign-off with the release bars
     - +35.3
     - 0
     - +3.8
     - 0
     - 0
     - 153.6 x 118.0 um, 54.8%
   * - :doc:`release_1_3` release 1.3
     - top
     - ``491770e``, full flow
     - GDS, sign-off with the release bars
     - +43.7
     - 0
     - +13.7
     - 0
     - 0
     - 828.8 x 138.0 um

   * - :doc:`release_1_4` ECO with a trial patch
     - top
     - before ``6bb8619``
     - GDS; band 0's enable only, on the ``pwr_ack`` port net, which
       missed the ``pwr_ack`` crossing bound (the flow's final report)
     - -35.2
     - not read
     - +13.8
     - 0
     - 0
     - 828.8 x 138.0 um
   * - :doc:`release_1_4` release 1.4
     - slice
     - ``e41b5df``, release 1.3's layout
     - GDS, sign-off with the release bars
     - +35.3
     - 0
     - +3.8
     - 0
     - 0
     - 153.6 x 118.0 um, 54.8%
   * - :doc:`release_1_4` release 1.4
     - top
     - ``e41b5df``, metal-only ECO of the 1.3 top
     - GDS, sign-off with the release bars
     - +43.7
     - 0
     - +13.7
     - 0
     - 0
     - 828.8 x 138.0 um
   * - :doc:`release_1_5` grade, synthesis at 909 ps
     - slice
     - before ``dede036``
     - global route; die measured 154.440 um, over the frozen outline
     - +29.9
     - 0
     - +10.2
     - 0
     -
     - 153.6 x 118.0 um
   * - :doc:`release_1_5` grade, synthesis at 1.0 GHz
     - slice
     - before ``dede036``
     - global route; 2,318 SLVT cells from the floorplan's repair
     - +20.3
     - 0
     - +10.4
     - 0
     -
     - 153.6 x 118.0 um
   * - :doc:`release_1_5` grade, SLVT barred from the floorplan
     - slice
     - before ``dede036``
     - fill, which found no SLVT fillers (DPL-0050)
     - +20.7
     - 0
     - +10.5
     - 0
     -
     - 153.6 x 118.0 um
   * - :doc:`release_1_5` grade, first top
     - top
     - before ``4779d29``
     - placement; ``pwr_ack`` through band 3's enable to ``scan_out[12]``
     - -2,712.7
     - -688,570
     - not read
     -
     -
     - 828.8 x 138.0 um
   * - :doc:`release_1_5` grade, copies kept as written
     - top
     - before ``dede036``
     - GDS; the swap took ``pwr_ack``'s hold buffers to SLVT
     - +21.3
     - 0
     - -60.8 (SS), -35.5 (FF)
     - 0
     - 0
     - 828.8 x 138.0 um
   * - :doc:`release_1_5` grade, hold buffers kept, ``pwr_ack`` padded with SLVT
     - top
     - before ``dede036``
     - global route; the dump adder with every cell SLVT but the flops
     - -14.2
     - -31.5
     - +15.0
     - 0
     -
     - 828.8 x 138.0 um
   * - :doc:`release_1_5` grade, scan flops in the swap
     - slice
     - ``3e09e32``
     - GDS, sign-off
     - +26.9
     - 0
     - +9.1
     - 0
     - 0
     - 153.6 x 118.0 um, 54.96%
   * - :doc:`release_1_5` grade, scan flops in the swap
     - top
     - ``3e09e32``
     - GDS, sign-off PASS; three isolation copies at even chain places
     - +28.9
     - 0
     - +13.2
     - 0
     - 0
     - 828.8 x 138.0 um
   * - :doc:`release_1_5` release 1.5, 1.1 GHz grade (both runs)
     - slice
     - ``32ab2d5``, ``0e7d2e6``
     - GDS, sign-off with the release bars
     - +26.9
     - 0
     - +9.1
     - 0
     - 0
     - 153.6 x 118.0 um, 54.96%
   * - :doc:`release_1_5` first release run, 1.1 GHz grade
     - top
     - ``32ab2d5``
     - GDS, sign-off with the release bars; clock pins up to 62.6 ps at SS
     - +19.1
     - 0
     - +13.2
     - 0
     - 0
     - 828.8 x 138.0 um
   * - :doc:`release_1_5` release 1.5, 1.1 GHz grade, tree to 50 ps
     - top
     - ``0e7d2e6``
     - GDS, sign-off with the release bars; clock pins 50.8 ps at SS
     - +26.9
     - 0
     - +12.5
     - 0
     - 0
     - 828.8 x 138.0 um
   * - :doc:`release_1_5` release 1.5, 1.0 GHz grade (release 1.4)
     - slice and top
     - ``32ab2d5``, ``0e7d2e6``
     - GDS equal to release 1.4's, sign-off with the release bars
     - +35.3, +43.7
     - 0
     - +3.8, +13.7
     - 0
     - 0
     - as release 1.4

   * - :doc:`release_1_6` derivative, tree to 60 ps
     - ``xsp_duo`` top
     - ``5cbda42``
     - GDS, sign-off with the release bars; clock pins up to 61.1 ps at SS
     - +40.1
     - 0
     - +13.4
     - 0
     - 0
     - 471.5 x 138.0 um, region 50.3%
   * - :doc:`release_1_6` derivative, tree to 50 ps
     - ``xsp_duo`` top
     - ``6686f80``, ``e72777d``
     - GDS, sign-off with the release bars; clock pins 52.3 ps at SS
     - +51.7
     - 0
     - +9.3
     - 0
     - 0
     - 471.5 x 138.0 um, region 50.3%
   * - :doc:`release_1_6` release 1.6, both grades of the full size
     - slice and top, each grade
     - ``e72777d``
     - GDS equal to release 1.5's, sign-off with the release bars
     - as release 1.5
     - 0
     - as release 1.5
     - 0
     - 0
     - as release 1.5
   * - :doc:`release_1_7` 1.0 GHz grade, new top
     - ``xsp_top``
     - ``21ca895``, ``2177616``
     - GDS, sign-off; clock pins 52.7 ps at SS
     - +40.5
     - 0
     - +10.0
     - 0
     - 0
     - 828.8 x 138.0 um, released pins
   * - :doc:`release_1_7` 1.1 GHz grade, new top
     - ``xsp_top_1100``
     - ``21ca895``
     - GDS; the layout's timing missed on ``u_regs.a_nom0`` into
       ``u_condition.am1_q`` past three hold buffers
     - -14.5 (sign-off -9.5)
     - -48.1
     - +13.4
     - 0
     - 0
     - 828.8 x 138.0 um, released pins
   * - :doc:`release_1_7` 1.1 GHz grade, SLVT on extracted wires
     - ``xsp_top_1100``
     - ``eec0fa8``, ``2177616``
     - GDS, sign-off; 35 cells swapped after routing
     - +27.7
     - 0
     - +12.7
     - 0
     - 0
     - 828.8 x 138.0 um, released pins
   * - :doc:`release_1_7` derivative, new top
     - ``xsp_duo``
     - ``21ca895``, ``2177616``
     - GDS, sign-off; clock pins 48.2 ps at SS
     - +55.3
     - 0
     - +9.9
     - 0
     - 0
     - 471.5 x 138.0 um, region 50.2%

Records
-------

.. toctree::

   trial_placement
   reset_crossing
   strip_aspect
   top_route
   ram_clock_pins
   slice_route
   rtl_freeze
   signoff_runs
   top_ir
   closure
   ir_maps
   view_compare
   release
   release_1_1
   release_1_2
   release_1_3
   release_1_4
   release_1_5
   release_1_6
   release_1_7
