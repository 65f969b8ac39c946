Runs
====

Every run of the flow that decided something, newest last. Timing is at the
SS corner in the func mode unless noted. Area is standard-cell area without
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Instances
   * - `synthesis-size <synthesis-size.rst>`_
     - a8fb2fa, STAMP_WIDTH 14
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 8,584
     - 68,029 cells
   * - `placement-1 <placement-1.rst>`_
     - a8fb2fa and rank-state edits, STAMP_WIDTH 12
     - detailed placement
     - -34.1
     - -1,598.7
     - not judged
     - 0 (estimate)
     - not run
     - 8,705
     - 64,427
   * - `placement-2 <tree-1.rst>`_
     - 1fd88cd, STAMP_WIDTH 12, scan stitched
     - detailed placement
     - -70.7
     - -1,409.1
     - not judged
     - 
     - not run
     - 
     - 67,178
   * - `tree-1 <tree-1.rst>`_
     - same
     - global route
     - -31 (at global route, repair stopped)
     - 
     - +16.6 SS, +9.3 FF (after the tree)
     - 0
     - not run
     - 
     - 71,469
   * - `tree-3 <tree-1.rst>`_
     - same
     - global route
     - +7.3
     - 
     - -57.3 (TNS -407)
     - 0
     - not run
     - 
     - 
   * - `placement-3 <tree-4.rst>`_
     - d816e3f (frozen), STAMP_WIDTH 12, scan stitched
     - detailed placement
     - 
     - 
     - not judged
     - 
     - not run
     - 
     - 
   * - `tree-4 <tree-4.rst>`_
     - same
     - global route
     - -19.8 (after hold buffers; +5.3 after repair)
     - 
     - +1.1 FF (flow, scan_en free)
     - 0
     - not run
     - 9,636
     - 70,791
   * - `route-1 <route-1.rst>`_ (base)
     - same, tree 4
     - routed, sign-off run
     - -58.3 (sign-off)
     - -1,437
     - -56.0 SS shift (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 9,552
     - 69,867
   * - `route-1 <route-1.rst>`_ (eco)
     - same
     - timing ECO, sign-off run
     - -0.1 (sign-off)
     - -0.1
     - -6.0 FF (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 9,623
     - 70,734
   * - `route-1 <route-1.rst>`_ (eco2)
     - same
     - second ECO round, sign-off run
     - +3.5 (sign-off)
     - 0
     - +5.8 FF (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 9,626
     - 70,765
   * - `make-signoff-1 <make-signoff-1.rst>`_ (base)
     - d816e3f
     - make signoff from a clean checkout, routed, sign-off run
     - -58.3 (sign-off)
     - -1,437
     - -56.0 SS shift (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 9,552
     - 69,867
   * - `make-signoff-1 <make-signoff-1.rst>`_ (eco)
     - same
     - ECO round 1, sign-off run
     - -0.8 (sign-off)
     - -0.8
     - -5.4 FF (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 9,623
     - 70,736
   * - `make-signoff-1 <make-signoff-1.rst>`_ (eco2)
     - same
     - ECO round 2, run of record, SIGNOFF PASS
     - +2.0 (sign-off)
     - 0
     - +7.1 FF (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 9,627
     - 70,773
   * - `make-signoff-1 <make-signoff-1.rst>`_ (eco3)
     - same
     - ECO round 3, sign-off run (dropped)
     - -0.3 (sign-off)
     - -0.3
     - +7.1 FF (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 9,627
     - 70,777
   * - `make-signoff-2 <make-signoff-2.rst>`_ (base)
     - d816e3f
     - make signoff from a clean checkout, routed, sign-off run; stopped in
       the first ECO round's detailed route when the machine was shut down
     - +11.9 (sign-off)
     - 0
     - -3.8 FF shift (sign-off)
     - 0
     - 0 (routing pass)
     - not kept
     - not kept
   * - `tree-6 <tree-6.rst>`_ (C)
     - d816e3f
     - global route; three macro trunk structures on one placement
     - +18.9 (flow, route_post)
     - 
     - +29.8 SS, +10.0 FF (flow)
     - 0
     - not run
     - 
     - 
   * - `make-signoff-3 <make-signoff-3.rst>`_ (base)
     - d816e3f
     - make signoff from a clean checkout of 68ef95e (trunk structure B);
       detailed route clean, then cut off when the machine was shut down
     - +16.2 (flow, route_post)
     - 
     - +28.2 SS, +10.0 FF (flow)
     - 0
     - 0 (detailed route)
     - not kept
     - not kept
   * - `make-signoff-4 <make-signoff-4.rst>`_ (base)
     - d816e3f
     - make signoff from a clean checkout of aae12bc (trunk structure C),
       routed, sign-off run
     - +17.0 (sign-off)
     - 0
     - -22.8 FF shift (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 9,775
     - 70,749
   * - `make-signoff-4 <make-signoff-4.rst>`_ (eco, first try)
     - same
     - ECO round 1 of commit 5e8c21b; detailed route stopped at 368
       violations, placement check failed, no variant
     - 
     - 
     - 
     - 
     - 368 (detailed route)
     - 
     - 
   * - `make-signoff-4 <make-signoff-4.rst>`_ (eco)
     - same
     - ECO round 1 of commit 255a39c, run of record, SIGNOFF PASS (the
       router's own count ended at 380)
     - +17.1 (sign-off)
     - 0
     - +7.8 FF (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 9,787
     - 70,898
   * - `route-2 <route-2.rst>`_
     - d816e3f
     - global route alone on make signoff 5's tree; scan_en tree and
       shift-mode hold repaired at its end
     - +18.9 (flow, route_post)
     - 
     - +29.8 SS, +10.0 FF; shift +10.1 FF (flow)
     - 0
     - not run
     - 
     - 
   * - `make-signoff-5 <make-signoff-5.rst>`_ (base)
     - d816e3f
     - make signoff from a clean checkout of de4b05b (flow of 255a39c),
       routed, sign-off run; cut off in the first ECO round's detailed route
     - +17.0 (sign-off)
     - 0
     - -22.8 FF shift (sign-off)
     - 0
     - 0 (detailed route)
     - not kept
     - not kept
   * - `make-signoff-6 <make-signoff-6.rst>`_ (base)
     - d816e3f
     - make signoff from a clean checkout of 98a140d (scan_en and shift hold
       repaired at global route), routed, sign-off run
     - +13.8 (sign-off)
     - 0
     - +3.4 FF shift, +5.2 FF func (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 9,782.8
     - 70,839
   * - `make-signoff-6 <make-signoff-6.rst>`_ (eco, first round, set aside)
     - same
     - ECO round of commit 98a140d; shift-mode hold repaired where sign-off
       had passed it
     - +13.9 (sign-off)
     - 0
     - +7.2 FF (sign-off)
     - 0
     - 0 (drc, routing pass); router's own count 133
     - 9,787.6
     - 70,904
   * - `make-signoff-6 <make-signoff-6.rst>`_ (eco)
     - same
     - ECO round of commit bb12117, sign-off run; failed only the
       comparison with the views of release 1.0
     - +13.8 (sign-off)
     - 0
     - +3.2 FF shift, +5.2 FF func (sign-off)
     - 0
     - 0 (drc, routing pass); router's own count 99
     - 9,783.7
     - 70,850
   * - `make-signoff-7 <make-signoff-7.rst>`_ (base)
     - d816e3f
     - one uninterrupted make signoff from a clean checkout of f20127c,
       routed, sign-off run (lock compared)
     - +13.8 (sign-off)
     - 0
     - +3.4 FF shift, +5.2 FF func (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 9,782.8
     - 70,839
   * - `make-signoff-7 <make-signoff-7.rst>`_ (eco)
     - same
     - ECO round (15 instances, 28 nets), run of record, SIGNOFF PASS with
       the lock compared and the committed views equal
     - +13.8 (sign-off)
     - 0
     - +3.2 FF shift, +5.2 FF func (sign-off)
     - 0
     - 0 (drc, routing pass); router's own count 99
     - 9,783.7
     - 70,850
   * - `make-signoff-8 <make-signoff-8.rst>`_ (base)
     - 7f53194
     - make signoff of the repaired RTL from a clean checkout, routed,
       sign-off run (lock compared); failed clock-pin slew and 11 slew pins
     - +4.8 (sign-off)
     - 0
     - +6.7 FF shift, +6.7 FF func (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 
     - 
   * - `make-signoff-8 <make-signoff-8.rst>`_ (eco)
     - same
     - ECO round with the stray-leaf step of f4207f3 (17 instances, 28 nets),
       run of record; failed only the comparison with make signoff 7's views
     - +4.8 (sign-off)
     - 0
     - +4.8 FF shift, +4.8 FF func (sign-off)
     - 0
     - 0 (drc, routing pass); router's own count 0
     - 9,833.4
     - 70,908
   * - `make-signoff-9 <make-signoff-9.rst>`_ (base)
     - 9b5907c
     - layout of the rank state's span repair from a clean checkout, routed,
       sign-off run (lock compared); failed 6 slew pins
     - +15.7 (sign-off)
     - 0
     - +1.6 FF shift, +1.6 FF func (sign-off)
     - 0
     - 0 (drc, routing pass)
     - 9,806.1
     - 70,940
   * - `make-signoff-9 <make-signoff-9.rst>`_ (eco)
     - same
     - ECO round for slew (8 instances, 14 nets), run of record, SIGNOFF PASS
       with the lock compared and the committed views equal
     - +15.7 (sign-off)
     - 0
     - +0.1 FF shift, +0.1 FF func (sign-off)
     - 0
     - 0 (drc, routing pass); router's own count 0
     - 9,806.7
     - 70,948
   * - `make-signoff-9 <make-signoff-9.rst>`_ (clean checkout)
     - same
     - one uninterrupted make signoff from a fresh clone of bffb5d7 (1 h 59
       min), SIGNOFF PASS on eco with every figure equal to the run above
     - +15.7 (sign-off)
     - 0
     - +0.1 FF shift, +0.1 FF func (sign-off)
     - 0
     - 0 (drc, routing pass); router's own count 0
     - 9,806.7
     - 70,948
