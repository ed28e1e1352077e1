Runs
====

One row for each run that decided something. Timing is at SS (setup) unless stated; figures from the run's own report.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - cell counts
     - 8868cb9
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 2,396 (part, W = 8)
     - :doc:`cell_counts`
   * - part place W = 8
     - 8175a3b
     - opb_part
     - placement
     - +0.9
     - 0
     - not run
     -
     -
     - 12,494 (with macros)
     - :doc:`part_place_w8`
   * - part scan chains and port buffers
     - 894e0d9
     - opb_part
     - placement with chains
     - +0.3
     - 0
     - not run
     -
     -
     -
     - :doc:`part_scan`
   * - part scan shift simulation
     - 894e0d9
     - opb_part
     - placement with chains
     -
     -
     -
     -
     -
     -
     - :doc:`part_scan_shift`
   * - part clock tree
     - 894e0d9
     - opb_part
     - clock tree
     - -18.3
     - -5,082
     - +9.6 (FF), +20.6 (SS)
     -
     -
     -
     - :doc:`part_cts`
   * - top IR, first floorplan
     - 9140c6b
     - opb_top
     - placement
     - -579
     -
     - not run
     -
     -
     -
     - :doc:`top_ir_first_floorplan`
   * - top place, current RTL
     - 4e7abf6
     - opb_top
     - placement
     - -23.9
     - -40.4
     - not run
     -
     -
     -
     - :doc:`top_place`
   * - part place, scan enable tree
     - e34c56f
     - opb_part
     - placement
     - +3.4
     - 0
     - not run
     -
     -
     - 12,800 (with macros)
     - :doc:`part_place_w8`
   * - part global route
     - 6330a96
     - opb_part
     - global route, detailed route stopped
     - -31.6
     -
     - +10.0
     - 0
     - not reached
     -
     - :doc:`part_route`
   * - part route, 35 um channel, east column off the M4 tracks
     - a958e73
     - opb_part
     - detailed route, stopped in its third iteration
     - -41.4 (before repair)
     -
     - -10.9 (after repair)
     - 0
     - 31,725
     -
     - :doc:`part_route`
   * - part route, M5 straps at 10.8 um
     - a958e73
     - opb_part
     - detailed route, stopped in its second iteration
     - -65.1 (before repair)
     -
     -
     - 0
     - 42,287
     -
     - :doc:`part_route`
   * - top scan and clock tree, partition views from its clock tree
     - 821a4e7
     - opb_top
     - clock tree, global route stopped
     - -67.3
     - -3,860
     - +10.0 (FF), -201.2 into the partitions (FF)
     - not reached
     -
     -
     - :doc:`top_cts`
   * - own checks on the development databases
     - 2522c7a
     - both
     - clock tree (partition), clock tree (top)
     -
     -
     -
     -
     -
     -
     - :doc:`own_checks_dev`
   * - part route, macros on the M4 tracks
     - 6727363
     - opb_part
     - detailed route, stopped in its seventh iteration
     - -94.9 (before repair)
     -
     -
     - 0
     - 7
     -
     - :doc:`part_route`
   * - part clock tree, macros on the M4 tracks
     - 6727363
     - opb_part
     - clock tree
     - +10.5
     - 0
     - +9.8 (FF), +17.4 (SS)
     -
     -
     -
     - :doc:`part_cts`
   * - first whole sign-off runs, clock tree databases
     - 6727363
     - both
     - clock tree
     -
     -
     -
     -
     - not reached
     -
     - :doc:`signoff_first`
   * - part clock tree, macros 0.48 um apart
     - 42052eb
     - opb_part
     - clock tree
     - +10.1
     - 0
     - +9.9 (FF), +17.4 (SS)
     -
     -
     -
     - :doc:`part_cts`
   * - part route, macros 0.48 um apart
     - cc7ef41
     - opb_part
     - detailed route
     - +7.4 (global route wires)
     - 0
     - -18.7 (FF), +4.3 (SS)
     - 0
     - 0
     -
     - :doc:`part_route`
   * - part eco, finish and views
     - d36037c
     - opb_part
     - GDS and views
     - +8.1
     - 0
     - +6.2 (FF), +20.7 (SS)
     - 0
     - 0
     -
     - :doc:`part_route`
   * - whole sign-off of the routed partition
     - d36037c
     - opb_part
     - GDS
     - -12.5 (func), -473 (shift)
     - -0.106 ns (func)
     - +6.2
     - 0
     - 0 (56 of 280 windows)
     - 4,175.8
     - :doc:`signoff_routed`
   * - top through its clock tree, routed partition's views
     - 8ea57a7
     - opb_top
     - clock tree, global route
     - -26.2
     - -67.1
     - -13.7 (FF)
     - 315 (322 after repair)
     - not reached
     - 2,346.7 (own cells)
     - :doc:`top_route`
   * - whole sign-off of the top on its clock tree database
     - 8ea57a7
     - opb_top
     - clock tree
     -
     -
     -
     -
     - not reached
     -
     - :doc:`signoff_routed`
   * - part rebuilt, eco with slew repair and a 30 ps setup margin (dropped)
     - 553aa47
     - opb_part
     - eco
     - -156.2
     - -27,885
     - +1.2 (FF)
     - 0
     - 0
     -
     - :doc:`part_rebuild`
   * - part rebuilt from the committed files, eco, finish and views
     - cf42db3
     - opb_part
     - GDS and views
     - +8.1
     - 0
     - +6.2 (FF), +20.7 (SS)
     - 0
     - 0
     -
     - :doc:`part_rebuild`
   * - whole sign-off of the rebuilt partition
     - cf42db3
     - opb_part
     - GDS
     - -12.5 (func), -473 (shift)
     - -0.106 ns (func)
     - +6.2
     - 0
     - see record
     -
     - :doc:`signoff_rebuild`
   * - part second pass on the branch part2, routed, with ir, clocks and electrical checked
     - 49e0527 (branch part2)
     - opb_part
     - detailed route
     - -105.5
     - -124,742
     - -30.9 (FF)
     - 0
     - 0
     -
     - :doc:`part_pass2_route`
   * - top development build, hold margin 25 ps at the clock tree (dropped)
     - bb0ffd5
     - opb_top
     - clock tree, stopped at RSZ-0060
     -
     -
     -
     -
     - not reached
     -
     - :doc:`top_rebuild`
   * - top rebuilt on the rebuilt partition's views, eight threads
     - cf42db3
     - opb_top
     - clock tree; the route stage stopped at DRT-0509 before detailed routing
     - -77.4 (-300.0 at global route before repair)
     - -523.2
     - +10.0 (FF)
     - 17
     - not reached
     -
     - :doc:`top_rebuild`
   * - top first build of this pass, detailed routing (stopped, not converging)
     - d12852c
     - opb_top
     - detailed route, 8 iterations
     - -263.3 (global route after repair)
     - -2,989.5
     - +5.1 (FF)
     - 89
     - 563 after the 8th iteration
     -
     - :doc:`top_pass2`
   * - top second build: scan ports and handshake gates moved
     - 399fcbb (GDS merge bd80088)
     - opb_top
     - GDS
     - -222.3
     - -2,803.1
     - -1.1 (FF)
     - 4
     - 0
     -
     - :doc:`top_pass2`
   * - whole sign-off of the top on this pass's clock tree database
     - 399fcbb
     - opb_top
     - clock tree
     -
     -
     -
     -
     - not reached
     -
     - :doc:`top_pass2`
   * - whole sign-off of the top on its GDS
     - bd80088
     - opb_top
     - GDS
     - -222.3
     - see record
     - -45.4 (FF)
     - 4
     - V6 spacing, 35,567 markers
     -
     - :doc:`top_pass2`
   * - own checks on the final netlists
     - bd80088
     - both
     - GDS
     - -222.3 flat (func SS)
     - -91,712 flat
     - -28.3 flat (func FF)
     -
     -
     -
     - :doc:`own_checks_final`
   * - closure: test_mbist constraints, shift hold causes, flow against sign-off
     - 0ca0b40
     - both
     - analysis on the first pass's final databases
     - +1,809 (top, shift SS, was -779.4); +5,526.6 (partition, shift SS, was -473.4)
     -
     - -231.2 (top, shift SS, cause found)
     -
     -
     -
     - :doc:`closure_constraints`
   * - closure: RTL changes and their bench
     - 95c69a8
     - both
     - RTL
     -
     -
     -
     -
     -
     -
     - :doc:`closure_rtl`
   * - closure: top chains, trunk and hold on a development build
     - 430752b
     - opb_top
     - clock tree
     - -35.4 (func SS)
     - see record
     - +10.0 (every mode, after repair)
     -
     -
     -
     - :doc:`closure_top_cts`
   * - closure: partition rebuilt to routing
     - 43aab11
     - opb_part
     - detailed routing
     - -39.1 (sign-off, func SS)
     - -44.1 (sign-off)
     - -7.3 (sign-off, FF)
     - 0
     - 0 routing violations
     -
     - :doc:`closure_part_route`
   * - closure: partition rebuilt to routing, flow timed as the sign-off
     - 722ad32
     - opb_part
     - detailed routing
     - -10.0 (flow and sign-off, func SS)
     - -19.8 (flow)
     - -16.3 (flow and sign-off, FF)
     - 0
     - 0 routing violations
     -
     - :doc:`closure_part_rebuild`
   * - closure: partition eco, finish and whole sign-off (SIGNOFF FAIL: hold and one slew pin)
     - 25f9d15
     - opb_part
     - finish
     - +16.0 (sign-off, func SS)
     - 0
     - -5.2 (sign-off, FF, 3 endpoints)
     - 0
     - drc passes
     - 4,235.9
     - :doc:`closure_part_rebuild`
   * - closure: top placed and given its tree on the rebuilt partition
     - 8c651d7
     - opb_top
     - clock tree
     - -12.4 (mbist SS, flow)
     - -47.8 (flow)
     - +10.0 (every mode, after repair)
     -
     -
     -
     - :doc:`closure_top_cts2`
   * - closure: partition eco with the fast-corner hold check, and its whole sign-off (verdict lost with the machine)
     - 9a393f0
     - opb_part
     - sign-off
     - +15.9 (sign-off's record)
     -
     - +5.1 (sign-off's record)
     -
     - not read
     - 4,238.0
     - :doc:`closure_part_eco_fast`
   * - closure: top rebuilt to its tree and routed (congested, lost with the machine)
     - 47e2647
     - opb_top
     - detailed routing, unfinished
     - -7.7 (after global route repair, flow)
     -
     - -20.1 (FF, flow)
     - 121, then 284 after repair
     - 8,818 after iteration 0
     -
     - :doc:`closure_top_route_attempt`
   * - closure: top placed with the second global placement (early views)
     - cc27da2
     - opb_top
     - placement and a global route
     - +3.4 (ideal clocks, flow)
     - 0
     - -2.2 (FF, ideal clocks, flow)
     - 48 before, 0 after
     -
     -
     - :doc:`closure_top_congestion`
   * - closure: partition rebuilt, eco in four tries, whole sign-off
     - 62a2b88 (flow), ba9e36f (sign-off)
     - opb_part
     - sign-off: SIGNOFF PASS
     - +17.2 (sign-off)
     - 0
     - +5.0 (FF, sign-off)
     - 0
     - 0 judged
     - 4,220.2
     - :doc:`closure_part_signoff`, :doc:`closure_part_eco_retry`
   * - closure: top routed without overflow
     - 62a2b88
     - opb_top
     - detailed route
     - +39.2 (func, extracted, flow)
     - 0
     - -22.1 (FF, extracted, flow)
     - 14 (first run, clock forks), then 0
     - 0 (router)
     -
     - :doc:`closure_top_route`
   * - closure: sign-off's slack, clocks and electrical on the routed top (--only)
     - baf685d
     - opb_top
     - routed, before the eco
     - -5.4 (sign-off)
     - -0.012 ns (3 endpoints)
     - -35.0 (FF, sign-off)
     - 0
     -
     -
     - :doc:`closure_top_route`
   * - closure: the top rebuilt on the partition's final views, route stage
     - c0abf86
     - opb_top
     - detailed route
     - -2.3 (func SS output setup, extracted, flow; sign-off the same)
     - -2.3
     - -34.4 (FF, extracted, flow; sign-off the same)
     - 0
     - 0 (router)
     -
     - :doc:`closure_top_rebuild`
   * - closure: the rebuilt top's eco
     - 3413c4c
     - opb_top
     - eco, stopped
     - +2.6 (SS, both corners, flow)
     -
     - -24.3 (FF, both corners, flow, before repair)
     -
     - 441 (router, after three rounds)
     -
     - :doc:`closure_top_rebuild`
   * - closure trial: partition with a flow-only input hold margin (branch part-input-hold), route stage
     - 77391e7
     - opb_part
     - detailed route
     - -6.7 (mbist SS, extracted, flow)
     - -12.9
     - -11.2 (FF, extracted, flow)
     - 0
     - 0 (router)
     -
     - :doc:`closure_top_rebuild`
   * - closure: the partition with the input hold margin, first sign-off
     - 77391e7
     - opb_part
     - sign-off (SIGNOFF FAIL: two slew pins, record)
     - +2.2 (SS)
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 4,396.8
     - :doc:`closure_part_input_hold`
   * - closure: the partition with the input hold margin, eco again and sign-off
     - f7e0b95
     - opb_part
     - sign-off, SIGNOFF PASS
     - +2.3 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0 (DRC on 56 windows)
     - 4,396.9
     - :doc:`closure_part_input_hold`
   * - closure: the partition's eco removes buffer chains (branch unchain), sign-off
     - b13ab74
     - opb_part
     - sign-off, SIGNOFF PASS
     - +14.7 (SS)
     - 0
     - +7.9 (FF)
     - 0
     - 0 (DRC on 56 windows)
     - 4,393.4
     - :doc:`closure_part_unchain`
   * - closure: the top on the input hold partition's views, first whole sign-off
     - f7e0b95
     - opb_top
     - sign-off (SIGNOFF FAIL: gatesim, crossings, slack, clocks, electrical)
     - +4.6 (SS)
     - 0
     - -3.2 (FF, mbist)
     - 0
     - pass (258 windows)
     - 2,197.9 (top's own)
     - :doc:`closure_top_input_hold`
   * - closure: the top's eco again (build/top2), whole sign-off
     - 92664f4
     - opb_top
     - sign-off (SIGNOFF OPEN: gatesim, clocks)
     - +3.3 (SS, mbist)
     - 0
     - +1.6 (FF, mbist)
     - 0
     - pass (258 windows)
     - 2,198.5 (top's own)
     - :doc:`closure_top_input_hold`
   * - closure: the partition from a clean checkout, whole sign-off
     - 01ed3d5 (flow), 9db9ca5 (sign-off)
     - opb_part
     - sign-off (SIGNOFF PASS)
     - +14.7 (SS)
     - 0
     - +7.9 (FF)
     - 0
     - pass
     - 4,393.4
     - :doc:`closure_clean_rebuild`
   * - closure: the top from a clean checkout on that partition
     - 9db9ca5
     - opb_top
     - global route (overflow 200; stopped)
     - +5.2 (SS, tree stage)
     - 0
     - +6.8 (FF, tree stage)
     - 200
     -
     -
     - :doc:`closure_clean_rebuild`
   * - closure: the top's placement with side port buffers returned (scratch, through the route stage)
     - d9faf8d + the placement change of C-38
     - opb_top
     - detailed route (0 violations)
     - -113.1 (SS, mbist, route stage)
     - -941.5 (mbist)
     - -26.2 (FF, shift and capture)
     - 0
     - 0 violations (router)
     -
     - :doc:`closure_clean_rebuild`
   * - top eco on the C-38 placement (scratch)
     - f62893f
     - top
     - eco (stopped after 3 reroute rounds)
     - -60.5 (SS, func, route stage)
     - -136.2 (eco, before its passes)
     - -15.0 (FF, eco, before its passes)
     - 0
     - 9 violations (router, one net)
     -
     - :doc:`closure_top_eco_split`
   * - top route with the 10% slew margin (scratch)
     - f316b4a
     - top
     - detailed route (0 violations), eco stopped in its fast-corner check
     - -56.8 (SS, func, route stage)
     - -94.6 (func)
     - -8.7 (FF, func, route stage)
     - 0
     - 0 violations (router)
     -
     - :doc:`closure_top_eco_split`
   * - clean build of the folded flow, partition
     - 7c91862 to 4fd360e
     - partition
     - sign-off (SIGNOFF PASS, twice)
     - +14.7
     -
     - +7.9 (FF)
     - 0
     - pass
     -
     - :doc:`closure_clean_signoff`
   * - clean build of the folded flow, top, and its eco by hand
     - f316b4a (route), 4fd360e and d4f79d5 (eco)
     - top
     - detailed route (1 violation, stopped); eco round 1 (657 violations, stopped)
     - -121.8 (SS, eco session on the routed wires)
     - -124.7
     - -18.1 (FF, eco session)
     - 0
     - 657 violations (router, eco round 1)
     -
     - :doc:`closure_clean_signoff`
   * - core reset against core writes (C-43), bench before and after the fix
     - 045984b (RTL before), 322d686
     - top
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - :doc:`closure_apb_reset_race`
   * - the top at the RTL of C-43: placement, route, eco, finish and sign-off
     - f651069 (first placement), 377051a (placement, tree, route), d68856e (eco, stopped), 3b7d081 (eco, finish,
       sign-off, own checks)
     - top
     - whole sign-off: SIGNOFF PASS (29 passed); own checks: flat-timing and targets fail
     - +10.0 (sign-off); flat -27.8
     - 0 (sign-off); flat -3,547.0
     - +5.0 (FF, sign-off); flat -6.2
     - 9,579 (first placement), 0
     - 0 (sign-off, 258 windows; 507 after round 1 of the stopped eco)
     - 2,223.9 (the top's own cells)
     - :doc:`closure_top_reset_race`
   * - scan in mbist soon after a core reset (C-47): RTL, bench sweep, and the top laid out again from synthesis
     - 63ae5a3 (RTL), 20d396d (bench), e57b5ef (flow: route, eco, finish, sign-off, own checks)
     - top
     - whole sign-off: SIGNOFF FAIL (26 passed; gatesim, electrical, levels failed); own checks: flat-timing fails
     - +9.5 (sign-off); flat -17.5
     - 0 (sign-off); flat -922.5
     - +3.1 (FF, sign-off); flat +5.0
     - 0
     - 0 (sign-off)
     -
     - :doc:`closure_mbist_scan_hang`
   * - the APB side after scan (C-49, C-50) and the table BIST in a core reset (C-51): RTL, bench, placement change,
       and the top laid out again, stopped in the eco
     - 5607e65 (RTL), add4253 and c5d6ee7 (bench), 19fe44d (placement; scan, tree, route, eco), 27da4b9 and 3c83dca
       (C-51)
     - top
     - eco, stopped in the reroute of its first fast-corner hold check; partition sign-off: SIGNOFF PASS
     - +6.8 (eco, after the edits on the rerouted wires)
     - 0 (eco)
     - -7.7 (FF, eco, before its hold check)
     - 0 (route stage)
     - 0 (route stage and the eco's first reroutes)
     -
     - :doc:`closure_scan_exit`
   * - the top laid out again at the current RTL on an empty build folder (the partition built again and signed off),
       and the partition clock pins at its inputs' hold (C-52)
     - de3f4e7 (partition), 456c3de (top to route), 8487907 and 951b5a9 (eco)
     - both
     - partition: SIGNOFF PASS; top: route (0 violations), eco stopped with 14 routing violations after three reroute rounds
     - -5.0 (top, route stage, one endpoint)
     - -5.0 (top, route stage)
     - -11.7 (FF, top, route stage)
     - 0 (top)
     - 0 (top, route stage)
     -
     - :doc:`closure_top_relayout`
   * - the top's crossings check on its scan-stage netlist, the bench's BIST address order test with its planted fault,
       and the partition built again and signed off with that bench
     - db35ed1 (bench), 0764f9b (crossing entry), 98ce3f2 (CI)
     - both
     - scan (top, at four threads); partition: SIGNOFF PASS with the new bench
     -
     -
     -
     -
     -
     -
     - :doc:`crossings_scan_stage`
   * - the top laid out twice more at the current RTL: the route stage's time-out with its violations under the strap
       pairs of the tables' gap (C-53), and a layout with placement blockages there, whose flow timing of the port
       budgets chose its reference before the wires (C-54)
     - dfb4e3c (first layout), 4267460 (second)
     - top
     - first: route stage timed out in detailed routing (143 violations after iteration 8); second: route stage's
       detailed routing (4,818 violations after iteration 0 against 6,739), stopped for the session's end
     - -102.7 (second, global route after repair, flow's own session; C-54)
     - -5,167 (second, same)
     - +5.0 (FF, both, global route after repair)
     - 0 (both)
     - 143 (first, iteration 8)
     -
     - :doc:`closure_top_gap_straps`
   * - the top laid out at the current RTL with the port budgets' reference chosen on wires (C-54) and the strap
       blockages (C-53): route and eco clean, finished and signed off with one failing check, clocks (C-55)
     - c941ef7 (flow), 450e8f5 (pending list)
     - top
     - sign-off: SIGNOFF FAIL on clocks alone (29 passed)
     - +12.3 (sign-off); flat -21.9 (func), -22.6 (mbist)
     - 0 (sign-off); flat -1,871.3 (func)
     - +5.0 (sign-off); flat +1.9 (FF)
     - 0
     - 0 (route and every eco round); sign-off drc passes
     - 2,265.6 (the top's own cells, sign-off)
     - :doc:`closure_top_port_reference`
