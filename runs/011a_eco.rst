.. ============================================================================
.. 011a_eco.rst               ECO stage on the routed block of run 11
.. ============================================================================

=========================================
Run 11a: ECO on the Routed Block
=========================================

``make eco`` of commit b4a9c48 on the routed block of run 11, 12 threads.
It extracts the block, repairs it against the functional constraints with
the scan ports' shift-mode hold checks added, and routes every signal net
again. Two earlier tries of the stage were stopped or failed, and are part
of this record:

* The first read the clock gates' output slew through a unit conversion that
  made every figure huge, so all 1,176 copies became ICGx3. It was stopped
  during routing, and the slew is now read in ps.
* The second (commit 0f2baec) repaired the block as below, but the detailed
  router, given the 1,870 changed nets with the other wires kept, stopped in
  its first iteration with a broken connection on ``apb_pwdata[7]``
  (checkConnectivity break) and a segmentation fault. Every signal net is
  now routed again from the global routes.

.. table:: Repair (ECO's own extraction; SS for setup, FF for hold)

   ===================================  ==========================================
   Step                                 Figure
   ===================================  ==========================================
   before repair                        WNS -0.78 ps, hold -53.9 ps (scan_in in
                                        shift, at the mean clock arrival)
   scan inputs buffered                 6
   clock gates made ICGx3               14 (output slew over 80 ps at SS)
   slew repair                          21 buffers on 15 nets, 2 cells resized
   setup repair (5 ps margin)           1 endpoint, 7 cells upsized
   hold repair (15 ps margin)           898 buffers on 885 endpoints
   ===================================  ==========================================

Detailed routing of every signal net took 7 iterations (27,554 violations
after the first, then 2,848, 1,596, 21, 2, 1, 1 and 0), and the whole stage
with its final report and GDS took 40 minutes. The flow's final report gave
WNS +4.92 ps at SS and hold +7.58 ps.

.. table:: Own checks on the repaired block

   ==============================  =====================================================  ======
   Check                           Figure                                                 Result
   ==============================  =====================================================  ======
   clock report, clk, SS           insertion 345.5 ps, skew 42.6 ps (SRAM clock pins      pass
                                   294.7 to 318.1 ps)
   clock report, clk, TT           insertion 271.6 ps, skew 35.6 ps                       pass
   clock report, clk, FF           insertion 232.3 ps, skew 32.0 ps                       pass
   clock report, pclk, SS          insertion 196.7 ps, skew 16.3 ps                       pass
   SLVT share                      15.4% of 125,167 cells                                 pass
   scan shift simulation           8 chains, 13,971 stages, 3,510 shift cycles            pass
   Liberty models against block    70 (SS), 44 (TT) and 28 (FF) figures off by more       fail
                                   than 10 ps or missing: output hold figures of the
                                   models 10 to 23 ps above the block's, and hold arcs
                                   to scan_out in the models only
   ==============================  =====================================================  ======

The model check here is that of commit 60794df, which times the block
without the SDC's maximum delays, as the models are written.

The sign-off (``signoff run signoff/ferrara_cce.toml --record``, 8 threads,
36 min, configuration of commit b4a9c48) ended ``SIGNOFF FAIL``: 25 checks
passed, among them clocks (which failed on run 11), setup and functional
hold in the slack check, and the port buffers of the electrical check; three
failed:

* slack: hold in scan shift from ``scan_in[5]``, -82.2 ps at SS on 2
  endpoints (3 at TT and FF), and output hold of ``scan_out[7]``, -21.4 ps
  at SS. Setup is met at every corner (+4.9 ps at SS), and functional hold
  (+7.6 ps at FF).
* electrical: 36 pins over the 320 ps slew limit at SS (30 at TT, 37 at FF),
  the worst 373 ps in the lane 2 rate divider. The slew repair of the ECO
  reported ``no estimated parasitics, using wire load models`` (EST-0027).
* drc: 179 markers of V1.S.3 in the same sampled windows, the fault of the
  supply grid's via stacks found in run 11.

The three stand in ``signoff/pending`` with these figures. The worst path of
each check is in ``011a_worst_paths.txt``, and the layout is
``pictures/route_run11a.png``.

A run with the grid's rails on M1 and M2, as in the kit's own grid (run 12),
was started beside this stage and stopped during its global routing, since
its router and the ECO's would not both fit in memory; its placement and
tree gave run 11's figures.
