Runs
====

One row a run that decided something. Timing is at the SS corner with 5% OCV and the
specification's uncertainty, in the ``func`` mode unless stated. Hold, overflow and DRC are given
once the clock tree and routing exist.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell and macro area (um2)
     - Record
   * - cycle model, corpus
     - 6f814b7
     - model
     - 
     - 
     - 
     - 
     - 
     - 
     - *Cycle model on the corpus*
   * - Murphi, copy protocol
     - c2dceb5
     - model
     - 
     - 
     - 
     - 
     - 
     - 
     - *Murphi models of the copy protocol*
   * - place, 32 lanes
     - f5a8b09
     - global placement
     - +26.3
     - 0
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 25,171
     - *Copy lane count*
   * - place, 16 lanes
     - 1394f7f
     - global placement
     - +39.8
     - 0
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 24,560
     - *Copy lane count*
   * - routed, first
     - 0045040
     - detailed route
     - +2.0
     - 0
     - +11.9 (FF)
     - 0 (5 edges over the reserve)
     - 325
     - 24,739
     - *First routed layout*
   * - routed, FIFO macro moved a site
     - 294543b
     - detailed route
     - +17.5
     - 0
     - +13.3 (FF)
     - 0 (5 edges over the reserve)
     - 312
     - 24,764
     - *First routed layout*
   * - first full sign-off
     - 0045040
     - sign-off (partial)
     - met in every mode
     - 0
     - -55.4 (scan modes, SS)
     - 0 (5 edges over the reserve)
     - 325
     - 24,739
     - *First full sign-off*
   * - routed, FIFO pins off M5 tracks, scan-mode hold
     - 476b281
     - detailed route
     - +0.2
     - 0
     - +14.4 (FF)
     - 0 (3 edges over the reserve)
     - 0
     - 24,694
     - *Second full sign-off*
   * - second full sign-off
     - 476b281
     - sign-off
     - -7.8 (one reset path)
     - -7.8
     - +13.2 (scan modes, FF)
     - 0 (3 edges over the reserve)
     - 0
     - 24,694
     - *Second full sign-off*
   * - routed, reset bypass cells, paired synchronizer stages, stronger grid
     - b6d2199
     - detailed route
     - +26.0
     - 0
     - +13.3 (FF)
     - not recorded
     - 0
     - 24,794
     - *Third full sign-off*
   * - third full sign-off
     - b6d2199
     - sign-off
     - +34.4
     - 0
     - +12.4 (scan modes, FF)
     - not recorded
     - 0
     - 24,794
     - *Third full sign-off*
   * - routed, fixed outline
     - 2c4f3be
     - detailed route
     - +30.0
     - 0
     - +13.7 (FF)
     - 0 (8 gcell edges over the reserve)
     - 0 in the router; 317 markers in sign-off's routing check, 314 at one macro
     - 24,727
     - *Release sign-off*
   * - routed, mirrored FIFO macro off the tracks
     - 7b04720
     - detailed route
     - +33.8
     - 0
     - +12.8 (FF)
     - 0 (2 gcell edges over the reserve)
     - 0
     - 24,804
     - *Release sign-off*; *Netlist checks on the final netlist*
   * - release sign-off
     - 7b04720
     - sign-off, without the constraint audits
     - +30.6
     - 0
     - +12.6 (every mode, FF)
     - 0 (2 gcell edges over the reserve)
     - 0
     - 24,804
     - *Release sign-off*
   * - cycle model, packed issue at 16 lanes
     - 2d6e52d
     - model
     - 
     - 
     - 
     - 
     - 
     - 
     - *Cycle model on the corpus*
   * - packed engine, placed
     - 7a49ed7
     - global placement
     - +14.3
     - 0
     - 
     - 
     - 
     - 23,506 (synthesis)
     - *Complete sign-off of the packed-engine layout*
   * - packed engine, routed
     - cb246a3
     - detailed route
     - +7.2 (flow)
     - 0
     - +10.5 (FF, flow)
     - 0 (3 gcell edges over the reserve)
     - 0
     - 26,198
     - *Complete sign-off of the packed-engine layout*
   * - complete sign-off
     - cb246a3 (layout), 083502d (run)
     - sign-off
     - +11.1
     - 0
     - +13.5 (every mode, FF)
     - 0 (3 gcell edges over the reserve)
     - 0
     - 26,198
     - *Complete sign-off of the packed-engine layout*
   * - recorded figures
     - 0f14980
     - sign-off, the checks that give the recorded figures
     - +11.2
     - 0
     - +13.5 (every mode, FF)
     - 0 (3 gcell edges over the reserve)
     - 0
     - 26,198
     - *Release 1.0 sign-off*
   * - release bars
     - aaa6d9d
     - sign-off with the release bars, from a clean checkout; only ``record`` failed
     - +11.2
     - 0
     - +13.5 (every mode, FF)
     - 0 (3 gcell edges over the reserve)
     - 0
     - 26,198
     - *Release 1.0 sign-off*
   * - all figures recorded
     - b1a052b
     - complete sign-off with ``--record``, from a clean checkout
     - +11.2
     - 0
     - +13.5 (every mode, FF)
     - 0 (3 gcell edges over the reserve)
     - 0
     - 26,198
     - *Release 1.0 sign-off*
   * - release bars passed
     - a0da459
     - sign-off with the release bars, from a clean checkout
     - +11.2
     - 0
     - +13.5 (every mode, FF)
     - 0 (3 gcell edges over the reserve)
     - 0
     - 26,198
     - *Release 1.0 sign-off*
   * - release bars, stopped
     - bd508f5
     - sign-off with the release bars, stopped in the constraint audits; two mutants still lived
     - +11.2
     - 0
     - +13.5 (every mode, FF)
     - 0 (3 gcell edges over the reserve)
     - 0
     - 26,198
     - *Release 1.0 sign-off*
   * - release 1.0
     - 625f2a8
     - sign-off with the release bars, from a clean checkout; SIGNOFF PASS
     - +11.2
     - 0
     - +13.5 (every mode, FF)
     - 0 (3 gcell edges over the reserve)
     - 0
     - 26,198
     - *Release 1.0 sign-off*
   * - after the release
     - 684147f
     - sign-off with the release bars, from a clean checkout, after two testbench additions;
       SIGNOFF PASS
     - +11.2
     - 0
     - +13.5 (every mode, FF)
     - 0 (3 gcell edges over the reserve)
     - 0
     - 26,198
     - *Release 1.0 sign-off*, section After the release
   * - power baseline of release 1.0
     - 2e56f33
     - power check with idle windows on the layout of 684147f
     - +11.2
     - 0
     - +13.5 (every mode, FF)
     - 
     - 
     - 26,198
     - *Power baseline of release 1.0*
   * - first gated layout
     - 884d4dc
     - GDS, power check, sign-off's ``slack`` and ``electrical``; setup missed
     - -6.6 (sign-off; 22 endpoints from ``m_axis_tready``)
     - -29.8
     - +13.2 (FF)
     - 
     - 0
     - 26,197
     - *Release 1.1 sign-off*, section Cause and fix
   * - scan chains stitched by gate
     - 2fb06fa
     - GDS; flow's timing only
     - -0.3 (flow)
     - -0.5
     - +14.2 (FF)
     - 
     - 0
     - 25,902
     - *Release 1.1 sign-off*, section Cause and fix
   * - drain selects split on the ready
     - 87300f9
     - GDS, project checks, power check, sign-off's ``slack`` and ``electrical``
     - +17.9 (sign-off)
     - 0
     - +8.7 (FF)
     - 0 (12 gcell edges over the reserve)
     - 0
     - 26,000
     - *Release 1.1 sign-off*
   * - release 1.1 record run
     - 05d2d04
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout: SIGNOFF PASS, every project check passed
     - +17.9 (sign-off)
     - 0
     - +8.7 (FF)
     - 0 (12 gcell edges over the reserve)
     - 0
     - 26,000
     - *Release 1.1 sign-off*
   * - release 1.1
     - f4e6e54
     - ``make signoff`` with the release bars from a clean checkout: SIGNOFF PASS, every project check passed
     - +17.9 (sign-off)
     - 0
     - +8.7 (FF)
     - 0 (12 gcell edges over the reserve)
     - 0
     - 26,000
     - *Release 1.1 sign-off*
   * - CI, mutants moved out
     - 92858a0
     - ``.ci/run`` from a clean clone with an empty home: every step passed in 1,343 s
     - 
     - 
     - 
     - 
     - 
     - 
     - *Release 1.1 sign-off*, section Continuous integration
   * - CI, release documents
     - 39535fa
     - ``.ci/run`` from a clean clone with an empty home: every step passed in 1,119 s
     - 
     - 
     - 
     - 
     - 
     - 
     - *Release 1.1 sign-off*, section Continuous integration
   * - release 1.2, first layout
     - 675af3e
     - routed; sign-off's timing checks: ``port_buffers`` and scan-mode hold at FF failed
     - +11.3 (sign-off)
     - 0
     - -1.6 (FF, scan modes)
     - 0 (34 gcell edges over the reserve)
     - 0
     - 25,900
     - *Release 1.2 sign-off*, section Layout
   * - release 1.2, port nets kept, scan repair to its margin
     - 675af3e and the flow edits of 07a5d6b without the scan sessions' bound
     - routed; sign-off's timing checks: setup failed in ``func``, ``bist`` and ``tap``
     - -4.9 (sign-off)
     - -7.1
     - +13.3 (FF)
     - 0 (16 gcell edges over the reserve)
     - 0
     - 25,900
     - *Release 1.2 sign-off*, section Layout
   * - release 1.2, released layout
     - 07a5d6b
     - routed; sign-off's timing checks and the project checks passed
     - +13.7 (sign-off)
     - 0
     - +12.6 (FF)
     - 0 (22 gcell edges over the reserve)
     - 0
     - 25,867
     - *Release 1.2 sign-off*, section Layout
   * - release 1.2
     - 06b64e7
     - ``make signoff`` with the release bars from a clean checkout: SIGNOFF FAIL on ``record`` alone (``excepted_endpoints`` 10,074 against 10,080), every project check passed
     - +13.7 (sign-off)
     - 0
     - +12.6 (FF)
     - 0 (22 gcell edges over the reserve)
     - 0
     - 25,867
     - *Release 1.2 sign-off*
   * - release 1.2 record run
     - 9d37eca
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout: SIGNOFF PASS, every project check passed
     - +13.7 (sign-off)
     - 0
     - +12.6 (FF)
     - 0 (22 gcell edges over the reserve)
     - 0
     - 25,867
     - *Release 1.2 sign-off*
   * - CI, release 1.2
     - 0c3625d
     - ``.ci/run`` from a clean clone with an empty home: every step passed in 692 s
     - 
     - 
     - 
     - 
     - 
     - 
     - *Release 1.2 sign-off*, section Continuous integration
