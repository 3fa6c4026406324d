Run A20: the segment at the edge of a long gap, laid out from the RTL
===================================================================

The segment rule (specification, Fit) completes a segment when the bin 128
past its last anchor enters, and that bin can itself carry signal: it is
then the next segment's first anchor. In the RTL of 8d3a2b7 that anchor
cleared ``segment_ready`` in the cycle of ``segment_end``, so at
``segment_close`` the closed segment's fit never reached ``best_den`` and
``best_slope``. A later long gap was then decided from D = 0 on both
sides, with slope zero, and its step was taken modulo a turn. Commit
239502e clears ``segment_ready`` on an anchor only outside the cycle of
``segment_end``. No other path of the fit takes such an anchor wrongly:
``gap_pending`` is set by the new long gap's anchor ahead of its clear at
``segment_end``, the before sums take the closed segment at
``segment_close`` while the new anchor is still seven stages from the
sums, and the decision and the turns of the closed segment end before the
bin 128 past its anchor (design review, review of the segment unwrap).

RTL and benches
---------------

* Case ``gap_edge`` (``model/make_cases.py``): four blocks of a 200-bin
  noise band, a single bin of amplitude 2 exactly 128 bins past the band's
  last bin, and a single bin after a later long gap that is wrong modulo a
  turn at the block's delay; 1.5, -1.5, 2.0 and -1.25 samples, no receiver
  noise. The generator stops when a block's anchors do not lie so or the
  model measures it more than 0.01 samples off. Bench run ``band`` runs it.

  .. code-block:: text

     8d3a2b7:  FAIL  bench  15 of 16 items passed
               fail run/test=band,seed=11: BENCH FAIL, after: ERROR at cycle 97272: block 0:
               DELAY read 0000b137 while processing, neither fffe8001 before nor 00017fff after the solve
     239502e:  PASS  bench  16 of 16 items passed, 21 s

* B1 (``make -f eco/b1.mk b1-bench``, B1's cases made by B1's model):
  over the fit of 8d3a2b7 run ``band`` fails with DELAY 0x00009ead (0.62
  samples for 1.5); over 239502e every run passes, and ``b1-lock`` passes.
  B1's patches of the model and the bench were made again against the new
  case (46d14ac).
* ``sh .ci/run`` on a clean clone of 46d14ac with an empty HOME passed.

Layout (run A20)
----------------

``make flow-finish`` on a clean checkout of 239502e, build folder
``/var/cache/aligner-a20``; the checkout was brought to c06f6c4 (bench,
cases, B1 patches and documents only) before the global route. Run A19's
saved global route (8d3a2b7) was lost with its build machine and was never
routed; A20 replaces it.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Figures
   * - synthesis to detailed placement
     - 13 min
     - fit unit 127,880 um2 in synthesis (A19: 126,621)
   * - clock tree with trim and SRAM leads
     - 17 min
     - repair ended at -0.775 ns on 1,199 endpoints (TNS -194.1 ns), the
       worst on ``before_weight_moment[33]`` (A19: -0.734 ns, 1,047)
   * - global route
     - 21 min
     - 6 overflow markers, each one track over on the vertical layers, in
       a strip at the south mouth of the twiddle/fb_bank0 channel (x 1,636
       to 1,828 um, y 1,049 to 1,070 um; nets of the equalizer, eq_coef, regs and the AXI
       slave). Setup -1.36 ns at ss on estimates (TNS -367.7 ns), hold
       -0.11 ns. The step stops on any overflow before repair (A19 had
       none). Six markers of one track each lie within what the detailed
       router resolves, and another placement would have cost the session,
       so the step ran again with ``GRT_REPAIR_MAX_MARKERS=6`` (repair
       runs on a route with up to that many markers), which
       ``flow/flow.mk`` now sets for ``make flow-route``
   * - global route again, with repair
     - 1 h 10 min (repair_design 23 min, repair_timing about 45 min)
     - the same 6 markers before repair, and 20 after it (one track each,
       19 in the channel mouth's strip at x 1,615 to 1,842 um, y 1,021 to
       1,070 um, one at the north edge at x 1,891 um), which the step
       printed as 0: it counted a report that the incremental route does
       not write, and the last incremental route had rewritten
       ``congestion.rpt`` instead (``flow/global_route.tcl`` now counts
       both). Setup -0.83 ns at ss on estimates (TNS -19.7 ns; the repair's own figure
       -0.788 ns at its 0.2 ns margin, worst ``before_weight_moment[33]``),
       hold +0.09 ns
   * - antenna repair on the global route
     - not ended
     - 712 jumpers on 661 nets, 6,904 diodes; the repair's incremental route
       of the changed nets ran on one thread in FastRoute's maze stage
       (``mazeRouteMSMD`` under ``updateDirtyRoutes`` in a stack read by
       gdb) from 17:06 and had not ended at 19:20, when this record was
       written (A18's whole global route step took 31 min). The detailed
       route, the final steps, the sign-off, the own checks on the final
       database and B1 on it have not run

Own checks before the detailed route: the floorplan check passes at 25.6%
(25.5 +- 1 planned) on A20's floorplan and placement, and the four-state
check passes on the RTL and on A20's synthesized netlist.

Where the overflow lies
-----------------------

On A20's tree-step database (``4_cts.odb``) the markers' strip, x 1,615
to 1,842 um and y 1,021 to 1,070 um, is the south mouth of the north
row's channel between ``twiddle`` (east edge 1,596.3 um) and ``fb_bank0``
(west edge 1,883.2 um), both with their bottom edges at y 1,020.7 um; the
cells there fill 5,077 of its 15,000 um2 (404 cells). Each of the first
route's six markers is vertical congestion of one track, on nets of the
equalizer, eq_coef, the register file and the AXI slave that turn into
the channel; after repair 19 of the 20 are vertical and one horizontal. The floorplan
check gives that channel 287.0 um for 226 wires against at least
250.0 um, the smallest margin of the ten channels. The one marker at
x 1,891 um, y 1,497 to 1,504 um lies inside ``fb_bank0``'s outline at its
top edge, where the capacity is zero. A19's placement of the segment rule
without the mend routed there without overflow; A20's differs by the
synthesis of one changed condition. Read, not tried: a wider
twiddle/fb_bank0 channel would take the strip's demand; that is a
floorplan change and needs a new placement.
