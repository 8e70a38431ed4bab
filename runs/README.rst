Layout runs
===========

Every placement and routing run of the flow appends a line to
``build/flow_runs.txt``. The table keeps the runs that decided something,
with the record that explains each. Slack is setup at SS after the stage,
with 5% OCV and 33 ps of uncertainty, and hold is at SS and FF with 8 ps.
Estimated wires are used up to placement and global-route parasitics after
that. Hold is not reported before the clock tree. Area is the standard-cell
area without the SRAM macros or the partitions.

.. list-table::
   :header-rows: 1
   :widths: 12 11 12 9 10 11 9 7 7 12

   * - Run (UTC)
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold SS/FF (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 12-19 23:21
     - collector
     - placement
     - -485
     - -346.4
     - 
     - 
     - 
     - 29,479
     - 3,548
   * - 12-19 23:28
     - top
     - placement
     - -1,386
     - -1,085.1
     - 
     - 
     - 
     - 15,765
     - 2,935
   * - 12-19 23:40
     - collector
     - placement
     - -172
     - -25.3
     - 
     - 
     - 
     - 29,376
     - 3,562
   * - 12-19 23:42
     - top
     - placement
     - -227
     - -5.9
     - 
     - 
     - 
     - 15,687
     - 2,939
   * - 12-20 00:03
     - top
     - placement
     - -71
     - -0.27
     - 
     - 
     - 
     - 15,997
     - 2,980
   * - 12-20 00:39
     - slice
     - placement
     - +56
     - 0
     - 
     - 
     - 
     - 24,402
     - 4,147
   * - 12-20 01:22
     - collector
     - placement
     - +13
     - 0
     - 
     - 
     - 
     - 41,409
     - 4,963
   * - 12-20 02:14
     - slice
     - routed
     - +35
     - 0
     - +13 / +5
     - 0
     - 0
     - 26,588
     - 4,320
   * - 12-20 02:19
     - collector
     - routed
     - +23
     - 0
     - +27 / +7
     - 0
     - 0
     - 42,138
     - 5,055
   * - 12-20 02:22
     - top
     - placement
     - -168
     - -0.43
     - 
     - 
     - 
     - 15,852
     - 2,975
   * - 12-20 02:24
     - top
     - routed
     - +85
     - 0
     - +31 / +6
     - 0
     - 0
     - 26,903
     - 3,772
   * - 12-20 05:51
     - top
     - placement
     - +32
     - 0
     - 
     - 
     - 
     - 15,409
     - 2,948
   * - 12-20 05:52
     - top
     - routed
     - +98
     - 0
     - -5 / -21
     - 0
     - 0
     - 25,800
     - 3,683
   * - 12-20 06:13
     - top
     - routed
     - +62
     - 0
     - +13 / +4
     - 0
     - 0
     - 22,112
     - 3,369
   * - 12-20 06:28
     - slice
     - placement
     - +73
     - 0
     - 
     - 
     - 
     - 24,491
     - 4,161
   * - 12-20 06:29
     - slice
     - routed
     - +64
     - 0
     - +18 / +9
     - 0
     - 0
     - 27,865
     - 4,413
   * - 12-20 06:30
     - collector
     - placement
     - +25
     - 0
     - 
     - 
     - 
     - 41,347
     - 5,014
   * - 12-20 06:32
     - collector
     - routed
     - +13
     - 0
     - +7 / +2
     - 1
     - 0
     - 41,606
     - 5,035
   * - 12-20 06:34
     - top
     - placement
     - +55
     - 0
     - 
     - 
     - 
     - 15,335
     - 2,945
   * - 12-20 06:35
     - top
     - routed
     - +72
     - 0
     - +22 / +1
     - 1
     - 0
     - 20,754
     - 3,260
   * - 12-20 08:34
     - collector
     - placement
     - +25
     - 0
     - 
     - 
     - 
     - 41,347
     - 5,014
   * - 12-20 08:35
     - collector
     - routed
     - +13
     - 0
     - +7 / +2
     - 1
     - 0
     - 41,606
     - 5,035
   * - 12-20 08:43
     - slice
     - placement
     - +73
     - 0
     - 
     - 
     - 
     - 24,491
     - 4,161
   * - 12-20 08:44
     - slice
     - routed
     - +64
     - 0
     - +18 / +9
     - 0
     - 0
     - 27,865
     - 4,413
   * - 12-20 08:47
     - top
     - placement
     - +46
     - 0
     - 
     - 
     - 
     - 15,343
     - 2,946
   * - 12-20 08:48
     - top
     - routed
     - +40
     - 0
     - +29 / +8
     - 1
     - 0
     - 23,700
     - 3,489
   * - 12-20 09:11
     - slice
     - placement
     - +60
     - 0
     - 
     - 
     - 
     - 24,879
     - 4,232
   * - 12-20 09:11
     - slice
     - routed
     - +27
     - 0
     - +16 / +9
     - 0
     - 0
     - 27,763
     - 4,469
   * - 12-20 09:22
     - slice
     - placement
     - +68
     - 0
     - 
     - 
     - 
     - 24,812
     - 4,227
   * - 12-20 09:23
     - slice
     - routed
     - +99
     - 0
     - +13 / +5
     - 0
     - 0
     - 27,976
     - 4,465
   * - 12-20 10:01
     - slice
     - placement
     - +68
     - 0
     - 
     - 
     - 
     - 24,812
     - 4,227
   * - 12-20 10:02
     - slice
     - routed
     - +99
     - 0
     - +13 / +5
     - 0
     - 0
     - 27,976
     - 4,465
   * - 12-20 10:03
     - collector
     - placement
     - +24
     - 0
     - 
     - 
     - 
     - 41,566
     - 5,018
   * - 12-20 10:04
     - collector
     - routed
     - +27
     - 0
     - +23 / +9
     - 0
     - 0
     - 41,893
     - 5,036
   * - 12-20 10:05
     - top
     - placement
     - +46
     - 0
     - 
     - 
     - 
     - 15,285
     - 2,945
   * - 12-20 10:06
     - top
     - routed
     - +38
     - 0
     - +21 / +6
     - 0
     - 0
     - 22,959
     - 3,432
   * - 12-20 11:21
     - slice
     - placement
     - +81
     - 0
     - 
     - 
     - 
     - 24,729
     - 4,224
   * - 12-20 11:21
     - slice
     - routed
     - +90
     - 0
     - +15 / +8
     - 0
     - 0
     - 27,655
     - 4,443
   * - 12-20 11:22
     - collector
     - placement
     - +25
     - 0
     - 
     - 
     - 
     - 41,405
     - 5,026
   * - 12-20 11:23
     - collector
     - routed
     - +33
     - 0
     - +24 / +10
     - 0
     - 0
     - 42,041
     - 5,070
   * - 12-20 11:24
     - top
     - placement
     - +47
     - 0
     - 
     - 
     - 
     - 15,362
     - 2,948
   * - 12-20 11:25
     - top
     - global route
     - +24
     - 0
     - +5 / -37
     - 0
     - 
     - 23,559
     - 3,475
   * - 12-20 13:27
     - slice
     - placement
     - +23
     - 0
     - 
     - 
     - 
     - 25,359
     - 4,291
   * - 12-20 13:28
     - slice
     - routed
     - +81
     - 0
     - +11 / +8
     - 0
     - 0
     - 28,582
     - 4,519
   * - 12-20 13:28
     - slice
     - placement
     - +65
     - 0
     - 
     - 
     - 
     - 25,431
     - 4,285
   * - 12-20 13:29
     - slice
     - routed
     - +44
     - 0
     - +11 / +8
     - 0
     - 0
     - 28,462
     - 4,521
   * - 12-20 13:32
     - slice
     - placement
     - +56
     - 0
     - 
     - 
     - 
     - 25,364
     - 4,297
   * - 12-20 13:33
     - slice
     - routed
     - +85
     - 0
     - +18 / +8
     - 0
     - 0
     - 28,351
     - 4,502
   * - 12-20 13:08
     - top
     - routed
     - +26
     - 0
     - +11 / -21
     - 0
     - 0
     - 23,559
     - 3,475
   * - 12-20 13:45
     - slice
     - routed
     - +90
     - 0
     - +15 / +8
     - 0
     - 0
     - 27,655
     - 4,443
   * - 12-20 13:47
     - collector
     - routed
     - +33
     - 0
     - +24 / +10
     - 0
     - 0
     - 42,041
     - 5,070
   * - 12-20 13:48
     - top
     - routed
     - +88
     - 0
     - +42 / +11
     - 0
     - 0
     - 23,317
     - 3,458
   * - 12-20 13:54
     - top
     - routed
     - +57
     - 0
     - +45 / +12
     - 0
     - 0
     - 22,576
     - 3,411
   * - 12-20 14:10
     - top
     - routed
     - +79
     - 0
     - +31 / +9
     - 0
     - 0
     - 22,323
     - 3,363
   * - 12-20 14:12
     - top
     - global route
     - +62
     - 0
     - +14 / -19
     - 0
     - 
     - 20,763
     - 3,262
   * - 12-20 14:12
     - top
     - routed
     - +98
     - 0
     - +28 / +7
     - 0
     - 0
     - 22,020
     - 3,337
   * - 12-20 14:26
     - top
     - routed
     - +39
     - 0
     - +26 / +7
     - 0
     - 0
     - 21,521
     - 3,299
   * - 12-20 14:47
     - top
     - routed
     - +60
     - 0
     - +28 / +9
     - 0
     - 0
     - 22,489
     - 3,360
   * - 12-20 13:09
     - slice, hooks
     - routed
     - +83
     - 0
     - +10 / +9
     - 0
     - 0
     - 28,255
     - 4,469
   * - 12-20 13:14
     - slice, ECO
     - routed
     - +18
     - 0
     - +10 / +9
     - 
     - 0
     - 28,310
     - 4,475
   * - 12-20 13:57
     - slice, order kept
     - routed
     - +72
     - 0
     - +12 / +8
     - 0
     - 0
     - 28,869
     - 4,517
   * - 12-20 14:06
     - slice, ECO
     - routed
     - +72
     - 0
     - +12 / +8
     - 
     - 0
     - 28,919
     - 4,523
   * - 12-20 14:37
     - slice, order and eligible kept
     - routed
     - +37
     - 0
     - +18 / +8
     - 0
     - 0
     - 28,917
     - 4,532
   * - 12-20 14:39
     - slice, ECO
     - routed
     - +37
     - 0
     - +18 / +8
     - 
     - 0
     - 28,967
     - 4,538
   * - 12-20 14:33
     - slice
     - routed
     - +86
     - 0
     - +18 / +9
     - 0
     - 0
     - 28,878
     - 4,519
   * - 12-20 14:34
     - collector
     - routed
     - +27
     - 0
     - +23 / +10
     - 0
     - 0
     - 41,648
     - 5,026
   * - 12-20 14:36
     - top
     - routed
     - +20
     - 0
     - +26 / +7
     - 0
     - 0
     - 26,401
     - 3,727
   * - 12-20 14:59
     - slice
     - routed
     - +28
     - 0
     - +9 / +9
     - 0
     - 0
     - 28,488
     - 4,518
   * - 12-20 14:59
     - collector
     - routed
     - +27
     - 0
     - +23 / +10
     - 0
     - 0
     - 41,648
     - 5,026
   * - 12-20 15:00
     - top
     - global route
     - -76
     - -0.9
     - +25 / -6
     - 0
     - 
     - 20,370
     - 3,219
   * - 12-20 15:06
     - top
     - routed
     - +50
     - 0
     - +25 / +6
     - 0
     - 0
     - 21,299
     - 3,297
   * - 12-21 09:22
     - collector, two settings copies (trial)
     - placement
     - +21
     - 0
     -
     -
     -
     - 41,538
     - 5,017
   * - 12-21 09:32
     - collector, plain operators
     - placement
     - +34
     - 0
     -
     -
     -
     - 36,902
     - 4,723
   * - 12-21 09:33
     - collector, plain operators
     - routed
     - +22
     - 0
     - +25 / +9
     - 0
     - 0
     - 37,398
     - 4,713
   * - 12-21 09:56
     - collector, rippling pick (trial)
     - routed
     - +31
     - 0
     - +33 / +8
     - 2
     - 0
     - 37,369
     - 4,714
   * - 12-21 09:29
     - top, router's cures off
     - routed
     - +100
     - 0
     - +22 / +6
     - 0
     - 0
     - 18,508
     - 3,068
   * - 12-21 09:32
     - top, hold aim -10 ps
     - routed
     - +128
     - 0
     - +15 / +10
     - 0
     - 0
     - 19,020
     - 3,113
   * - 12-21 09:42
     - top, failing ends only
     - routed
     - +101
     - 0
     - +22 / +6
     - 0
     - 0
     - 17,481
     - 2,983
   * - 12-21 09:45
     - top, hold aim -10 ps
     - routed
     - +114
     - 0
     - +9 / +5
     - 0
     - 0
     - 16,755
     - 2,927
   * - 12-21 09:49
     - top, hold aim -30 ps
     - routed
     - +71
     - 0
     - +20 / +5
     - 0
     - 0
     - 16,311
     - 2,889
   * - 12-21 09:51
     - top, aims -30 and 10 ps
     - routed
     - +82
     - 0
     - +20 / +10
     - 0
     - 0
     - 16,638
     - 2,914
   * - 12-21 09:55
     - top, aims -10 and 10 ps
     - routed
     - +104
     - 0
     - +15 / +10
     - 0
     - 0
     - 16,942
     - 2,941
   * - 12-21 09:28
     - slice
     - routed
     - +31
     - 0
     - +17 / +9
     - 0
     - 0
     - 26,533
     - 4,353
   * - 12-21 09:31
     - collector
     - routed
     - +20
     - 0
     - +25 / +9
     - 2
     - 0
     - 41,791
     - 5,016
   * - 12-21 10:10
     - slice
     - routed
     - +37
     - 0
     - +12 / +11
     - 0
     - 0
     - 26,103
     - 4,315
   * - 12-21 10:12
     - collector
     - routed
     - +24
     - 0
     - +19 / +11
     - 1
     - 0
     - 41,450
     - 5,011
   * - 12-21 11:31
     - slice
     - routed
     - +37
     - 0
     - +12 / +11
     - 0
     - 0
     - 26,103
     - 4,315
   * - 12-21 11:31
     - collector
     - routed
     - +34
     - 0
     - +18 / +11
     - 0
     - 0
     - 36,691
     - 4,659
   * - 12-21 11:34
     - top
     - routed
     - +2
     - 0
     - +25 / +10
     - 0
     - 0
     - 16,821
     - 2,930
   * - 12-21 11:48
     - top
     - routed
     - +58
     - 0
     - +25 / +10
     - 0
     - 0
     - 16,822
     - 2,930
   * - 12-21 13:02
     - slice
     - routed
     - +37
     - 0
     - +12 / +11
     - 0
     - 0
     - 26,103
     - 4,315
   * - 12-21 13:02
     - collector
     - routed
     - +34
     - 0
     - +18 / +11
     - 0
     - 0
     - 36,691
     - 4,659
   * - 12-21 13:03
     - collector
     - placement
     - -26
     - -0.55
     - 
     - 
     - 
     - 36,848
     - 4,739
   * - 12-21 13:08
     - top
     - routed
     - +58
     - 0
     - +25 / +10
     - 0
     - 0
     - 16,822
     - 2,930
   * - 12-21 13:17
     - collector
     - routed
     - +35
     - 0
     - +14 / +11
     - 1
     - 0
     - 36,550
     - 4,640
   * - 12-21 13:22
     - collector
     - routed
     - +27
     - 0
     - +21 / +11
     - 2
     - 0
     - 36,546
     - 4,635
   * - 12-23 00:52
     - slice
     - routed
     - +24
     - 0
     - +13 / +11
     - 0
     - 0
     - 30,798
     - 4,926
   * - 12-23 01:15
     - slice
     - routed
     - +21
     - 0
     - +13 / +11
     - 0
     - 0
     - 31,786
     - 5,060
   * - 12-23 01:20
     - top
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 12-23 05:07
     - slice
     - routed
     - +18
     - 0
     - +14 / +11
     - 0
     - 0
     - 31,621
     - 5,056
   * - 12-23 05:07
     - collector
     - routed
     - +32
     - 0
     - +14 / +11
     - 3
     - 0
     - 36,903
     - 4,676
   * - 12-23 05:09
     - top
     - routed
     - +21
     - 0
     - +29 / +10
     - 0
     - 0
     - 16,818
     - 2,932
   * - 12-23 06:49
     - slice
     - placement
     - +58
     - 0
     - 
     - 
     - 
     - 30,949
     - 4,996
   * - 12-23 06:49
     - collector
     - placement
     - +43
     - 0
     - 
     - 
     - 
     - 36,952
     - 4,698
   * - 12-23 06:49
     - slice
     - clock tree
     - +12
     - 0
     - +17 / +8
     - 
     - 
     - 31,634
     - 5,054
   * - 12-23 06:49
     - collector
     - clock tree
     - +34
     - 0
     - +25 / +8
     - 
     - 
     - 36,831
     - 4,654
   * - 12-23 06:49
     - slice
     - global route
     - +5
     - 0
     - +15 / +7
     - 0
     - 
     - 31,634
     - 5,065
   * - 12-23 06:49
     - collector
     - global route
     - +30
     - 0
     - +1 / +2
     - 3
     - 
     - 36,875
     - 4,674
   * - 12-23 06:50
     - slice
     - routed
     - +12
     - 0
     - +13 / +11
     - 0
     - 0
     - 31,763
     - 5,074
   * - 12-23 06:50
     - collector
     - routed
     - +32
     - 0
     - +14 / +11
     - 3
     - 0
     - 36,903
     - 4,676
   * - 12-23 06:51
     - top
     - placement
     - +45
     - 0
     - 
     - 
     - 
     - 15,187
     - 2,945
   * - 12-23 06:51
     - top
     - clock tree
     - +36
     - 0
     - 0 / -5
     - 
     - 
     - 16,124
     - 2,876
   * - 12-23 06:52
     - top
     - global route
     - +34
     - 0
     - -5 / -11
     - 0
     - 
     - 16,135
     - 2,877
   * - 12-23 06:53
     - top
     - routed
     - +22
     - 0
     - +38 / +11
     - 0
     - 0
     - 16,654
     - 2,922

Releases
--------

A release is named by its commit, because the repository keeps no tags.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - Release
     - Commit
     - Run (UTC) and result
     - Record
   * - 1.0
     - ``1a645fd``
     - ``make -j2 signoff SIGNOFF_FLAGS=--release``, 12-20 20:26 to 21:58.
       Both revisions rebuilt byte for byte as the layouts of 14:58 to 15:08
       from commit ``b29bb89``, and SIGNOFF PASS at every level with the
       release bars and every own check.
     - ``2026-12-20_release_1.0.rst``, with the hand-off manifests
       ``release_1.0_manifest_base.txt`` and
       ``release_1.0_manifest_eco.txt``
   * - 1.0.1
     - ``5365638``
     - ``make -j2 signoff SIGNOFF_FLAGS=--release``, 12-21 02:57 to 04:37.
       The layouts of 1.0 with the bench that catches every mutant of the
       tops' draws and passes every netlist run, SIGNOFF PASS at every level
       with the release bars and every own check.
     - ``2026-12-21_release_1.0.1.rst``, with the hand-off manifests
       ``release_1.0.1_manifest_base.txt`` and
       ``release_1.0.1_manifest_eco.txt``
   * - 1.1
     - not released
     - ``make -j2 signoff SIGNOFF_FLAGS=--record`` on commit ``d7ba40e``,
       12-21 12:56 to 17:17, with the layouts of 12:57 to 13:10: SIGNOFF
       PASS on both slices, SIGNOFF OPEN on the collector (its cell goal)
       and on both tops (their partitions' sign-off), every floorplan and
       own check passed. The release bars admit no open item, so no release
       run was made.
     - ``2026-12-21_area_recovery.rst``, with the hand-off manifests
       ``handoff_d7ba40e_manifest_base.txt`` and
       ``handoff_d7ba40e_manifest_eco.txt``

Records
-------

* ``2026-12-19_first_placement.rst``: the first placement of every level,
  the collector's port budget, and the top's reset and counter paths.
* ``2026-12-20_queue_count.rst``: the queue count chosen from trial
  synthesis.
* ``2026-12-20_collector_restructuring.rst``: the collector's award and
  return logic rebuilt for timing.
* ``2026-12-20_first_routing.rst``: the first clock trees, routes and GDS.
* ``2026-12-20_slice_first_signoff.rst``: the slice's first full sign-off
  run, 23 checks passed and 5 failed.
* ``2026-12-20_slice_equivalence.rst``: the slice's equivalence proof,
  undecided with 24 queues until the slot's indexed reads were defined.
* ``2026-12-20_top_repair.rst``: the top's setup repair after placement
  and its hold repair after global routing. The runs of 05:51 and 06:13
  were trials in a build folder of their own.
* ``2026-12-20_turn_rule.rst``: the turn rule changed after RTL freeze for
  a review case, and the slice's setup margin that restored the decision
  loop's room. The runs of 09:11 and 09:23 were trials in a build folder of
  their own.
* ``2026-12-20_full_signoff.rst``: the full sign-off runs of every level, on
  the frozen RTL and after the turn rule.
* ``2026-12-20_collector_sizing_trial.rst``: the collector sized for its
  placed area, in a build folder of its own. The collector met its window,
  and the top missed hold at FF.
* ``2026-12-20_loop_restructuring.rst``: the slice's decision loop
  restructured with every register kept, measured with and without the
  setup margin at 4 threads. The runs of 13:28 and 13:29 had no margin and
  those of 13:32 and 13:33 set the barred cells in the placement hook, each
  in a build folder of its own.
* ``2026-12-20_top_clock_tree.rst``: the collector sized for its placed
  area, the top's clock taps by channel and its hold ECO after routing, at
  four threads. The run of 13:08 repeated the trial of 11:25. Those of
  13:54 and 14:26 were trials on the current die, and that of 14:47 on a die
  one grid step wider than the resized one, each in a build folder of its
  own.
* ``2026-12-20_eco_trial.rst``: the aged-first ECO on routed slices whose
  base keeps nets of the decision loop (``eligible`` and ``pick`` before the
  restructuring, the slot order after it), with its rounds, proof, top and
  the kept nets that layout lost. The runs of 13:09, 13:14, 13:57, 14:06,
  14:37 and 14:39 were trials in build folders of their own.
* ``2026-12-20_closure_signoff.rst``: the base revision's clean-checkout
  ``make signoff`` at commit ``b29bb89``, which passed whole. The runs of
  14:33 to 14:36 were the main build before the ECO's nets were kept through
  layout, that of 15:00 the top's global route that missed setup on the
  register block's reset, and those of 14:59 to 15:06 the frozen base.
* ``2026-12-20_eco_signoff.rst``: the aged-first ECO on the frozen slice and
  the sign-off of the revision ``eco``.
* ``2026-12-20_cell_classes.rst`` and ``cell_classes.rst``: where the cells
  go, by class, at every level.
* ``2026-12-20_release_1.0.rst``: release 1.0, commit ``1a645fd``: ``make
  signoff SIGNOFF_FLAGS=--release`` from a clean checkout, which rebuilt both
  revisions (runs of 20:26 to 20:32, byte for byte the layouts of 14:58 to
  15:08) and passed whole, with the hand-off manifests
  ``release_1.0_manifest_base.txt`` and ``release_1.0_manifest_eco.txt``.
* ``2026-12-21_gatesim_race.rst``: the netlist simulation of both tops
  failed the credits run on a race between the bench's return log and its
  cycle count, traced and fixed in the bench.
* ``2026-12-21_release_1.0.1.rst``: release 1.0.1, commit ``5365638``:
  ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout passed
  whole, with the hand-off manifests ``release_1.0.1_manifest_base.txt`` and
  ``release_1.0.1_manifest_eco.txt``.
* ``2026-12-21_collector_recovery.rst``: the collector's cells and slack by
  structure, its comparators, counter sum and open-request updates written
  as plain operators (37,642 to 33,284 cells after synthesis, 41,648 to
  37,398 routed), proved equal to release 1.0.1 register by register, with
  setup at SS 5.0 ps and hold at FF 0.3 ps below release 1.0.1.
* ``2026-12-21_top_slew_hold.rst``: the top's slew buffers, bought by the
  router's crosstalk cures, and its hold buffers at the partition boundary,
  bought by estimates before routing and by the hold repair's slack in hand.
  The runs of 09:32, 09:45, 09:49 and 09:51 were trials in build folders of
  their own.
* ``2026-12-21_scan_hold.rst``: the scan chains stitched again in clock
  tree order after the clock tree, and the partitions' hold aims from
  routed trials. The runs of 09:28 and 09:31 had the new order with the
  former aims, and those of 10:10 and 10:12 the new aims. The trials of
  09:48 to 10:05 ran in build folders of their own.
* ``2026-12-21_area_recovery.rst``: release 1.1's area recovery
  integrated: the causes and fixes of each cell class, the cells by class
  before and after (176,899 to 157,925 in the block), the aims, and the
  sign-off timing of the integrated build. The runs of 11:31 to 11:48 are
  that build at eight threads; the top of 11:34 was followed by the hold
  repairs that keep 20 ps of setup (11:48). The runs of 13:02 to 13:08 are the
  same layouts rebuilt by the record run of commit ``d7ba40e``; those of
  13:03 (placement's repair not kept), 13:17 (no port buffers where the
  constraints give the outside) and 13:22 (the same, with only the later
  placement repair kept) were trials of the collector at four threads in
  build folders of their own. Release 1.0.1 rebuilt from its commit (13:25
  to 13:40, not listed) gave its release run's figures.
* ``2026-12-22_port_defects.rst``: the seven port defects, their tests,
  causes and fixes, the trial layouts, the record run of commit ``27d1891``,
  and the top's input-port hold against flat timing: the top of 12-22 11:35
  (commit ``686abbf``) missed flat hold by 8.4 ps, and that of 16:18 (commit
  ``6a04c5d``, eight threads) passed.
  The runs of 12-22 18:09 to 18:13 and 21:16 to 21:20 are the same layouts
  rebuilt by the record runs of commits ``0718e11`` and ``ecb28ad``, whose
  results, cells by class and mutant survivors the record gives, with the
  hand-off manifests ``handoff_ecb28ad_manifest_base.txt`` and
  ``handoff_ecb28ad_manifest_eco.txt``.
* ``2026-12-23_spread_rate.rst``: one copy a cycle with spread
  destinations, mended on the branch ``spread-rate`` by a credit need that
  counts queued entries, and why that slice does not fit its outline. The
  slices of 12-23 00:52 and 01:15 are the branch's commits ``43b5485`` and
  ``0faf4c1`` in a build folder of their own, and the top of 01:20 stopped at
  its floorplan, where the taller slices no longer fit the die.
* ``2026-12-23_larger_outline.rst``: the mend on main with the wider slices
  and die, the delay of the need's switch behind stalled heads, and the top's
  feed points. The runs of 12-23 05:07 to 05:09 are the record run of commit
  ``bebc2c0``, stopped after the top's IR drop failed by 0.0019 points; those
  of 06:49 to 06:53 are the record run of ``2f16071``, with its hand-off
  manifests ``handoff_2f16071_manifest_base.txt`` and
  ``handoff_2f16071_manifest_eco.txt``.
