Runs
====

Each row is a run that reached the stage given. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, with estimated parasitics before routing
and extracted ones after it; hold is the worst over the corners. DRC counts
markers beyond the rules that stock blocks break.
Area is the standard-cell area without fill, taps or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - T1
     - slice
     - placement
     - +16.0
     - 0
     - not judged
     - not run
     - not run
     - 4,485
     - T1-trial-netlist.rst
   * - T1
     - stitch
     - placement
     - +71.3
     - 0
     - not judged
     - not run
     - not run
     - 2,528
     - T1-trial-netlist.rst
   * - T1
     - top
     - placement
     - +151.8
     - 0
     - not judged
     - not run
     - not run
     - 1,196
     - T1-trial-netlist.rst
   * - S1
     - slice
     - sign-off, SIGNOFF PASS
     - +21.3
     - 0
     - +8.9
     - 0
     - 0
     - 4,640
     - S1-first-full-pass.rst
   * - S1
     - stitch
     - sign-off, SIGNOFF PASS
     - +72.9
     - 0
     - +9.7
     - 0
     - 0
     - 2,616
     - S1-first-full-pass.rst
   * - S1
     - top
     - sign-off, SIGNOFF FAIL (5 checks)
     - +117.0
     - 0
     - +2.2
     - 0
     - 0
     - 1,391
     - S1-first-full-pass.rst
   * - S1b
     - top
     - route (flow), after the scan fix
     - +103.9
     - 0
     - +5.4
     - 0
     - 0 (router)
     - not measured
     - S1-first-full-pass.rst
   * - IR1
     - slice
     - trial grid, power and IR
     - +18.0 (flow)
     - 0
     - not judged
     - 0
     - 0
     - not measured
     - IR1-partition-drop.rst
   * - S2
     - slice
     - sign-off, SIGNOFF PASS
     - +21.3
     - 0
     - +8.9
     - 0
     - 0
     - 4,640
     - S1-first-full-pass.rst
   * - S2
     - stitch
     - sign-off, SIGNOFF PASS
     - +72.9
     - 0
     - +9.7
     - 0
     - 0
     - 2,616
     - S1-first-full-pass.rst
   * - S3
     - top
     - sign-off, SIGNOFF PASS
     - +109.2
     - 0
     - +6.3
     - 0
     - 0
     - 1,394
     - S1-first-full-pass.rst
   * - B1
     - flat (S2, S3 layouts)
     - port budgets
     - +21.3
     - 0
     - +7.2
     - 0
     - not run
     - not measured
     - B1-port-budgets.rst
   * - F1
     - slice
     - sign-off, SIGNOFF FAIL (sdc)
     - +25.9
     - 0
     - +9.6
     - 0
     - 0
     - 4,608
     - F1-clean-signoff.rst
   * - F1
     - stitch
     - sign-off, SIGNOFF FAIL (sdc)
     - +78.0
     - 0
     - +8.1
     - 0
     - 0
     - 2,598
     - F1-clean-signoff.rst
   * - F1
     - top
     - sign-off, SIGNOFF FAIL (levels)
     - +122.2
     - 0
     - +6.5
     - 0
     - 0
     - 1,426
     - F1-clean-signoff.rst
   * - F2
     - slice
     - sign-off, SIGNOFF PASS
     - +25.9
     - 0
     - +9.6
     - 0
     - 0
     - 4,608
     - F1-clean-signoff.rst
   * - F2
     - stitch
     - sign-off, SIGNOFF PASS
     - +78.0
     - 0
     - +8.1
     - 0
     - 0
     - 2,598
     - F1-clean-signoff.rst
   * - F2
     - top
     - sign-off, SIGNOFF PASS
     - +122.2
     - 0
     - +6.5
     - 0
     - 0
     - 1,426
     - F1-clean-signoff.rst
   * - C1
     - top
     - routed; sign-off timing group
     - +72.1
     - 0
     - +14.0
     - 0
     - not run
     - not recorded
     - C1-top-closure.rst
   * - C2
     - top
     - routed
     - not run
     - not run
     - not run
     - 0
     - not run
     - not recorded
     - C1-top-closure.rst
   * - C3
     - top
     - routed; sign-off timing group
     - +135.2
     - 0
     - +14.4
     - 0
     - not run
     - not recorded
     - C1-top-closure.rst
   * - C4
     - top
     - routed; sign-off timing group
     - +58.8
     - 0
     - +13.1
     - 0
     - not run
     - not recorded
     - C1-top-closure.rst
   * - C5
     - top
     - routed; sign-off timing, layout and decks groups
     - +63.6
     - 0
     - +15.4
     - 0
     - 0
     - 1,425
     - C1-top-closure.rst
   * - M1
     - slice
     - mutant check, 27 of 30 and 17 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - M1-mutants.rst
   * - M1
     - stitch
     - mutant check, 30 of 30 and 18 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - M1-mutants.rst
   * - M1
     - top
     - mutant check, 29 of 30 and 16 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - M1-mutants.rst
   * - F3
     - slice
     - sign-off, SIGNOFF PASS
     - +25.9
     - 0
     - +9.6
     - 0
     - 0
     - 4,608
     - F3-release.rst
   * - F3
     - stitch
     - sign-off, SIGNOFF PASS
     - +78.0
     - 0
     - +8.1
     - 0
     - 0
     - 2,598
     - F3-release.rst
   * - F3
     - top
     - sign-off, SIGNOFF PASS
     - +63.6
     - 0
     - +15.4
     - 0
     - 0
     - 1,425
     - F3-release.rst
   * - F4
     - slice
     - release sign-off, SIGNOFF PASS
     - +25.9
     - 0
     - +9.6
     - 0
     - 0
     - 4,608
     - F3-release.rst
   * - F4
     - stitch
     - release sign-off, SIGNOFF PASS
     - +78.0
     - 0
     - +8.1
     - 0
     - 0
     - 2,598
     - F3-release.rst
   * - F4
     - top
     - release sign-off, SIGNOFF PASS
     - +63.6
     - 0
     - +15.4
     - 0
     - 0
     - 1,425
     - F3-release.rst
   * - E1
     - slice
     - sign-off, SIGNOFF PASS
     - +25.9
     - 0
     - +9.6
     - 0
     - 0
     - 4,608
     - E1-irq-status-eco.rst
   * - E1
     - stitch
     - sign-off, SIGNOFF PASS
     - +78.0
     - 0
     - +8.1
     - 0
     - 0
     - 2,598
     - E1-irq-status-eco.rst
   * - E1
     - top
     - sign-off, SIGNOFF PASS
     - +63.6
     - 0
     - +15.4
     - 0
     - 0
     - 1,425
     - E1-irq-status-eco.rst
   * - E1
     - top, release 1.1 (ECO)
     - sign-off, SIGNOFF PASS
     - +63.6
     - 0
     - +15.3
     - not reported
     - 0
     - 1,430
     - E1-irq-status-eco.rst
   * - P1
     - slice
     - sign-off, SIGNOFF PASS
     - +25.9
     - 0
     - +9.6
     - 0
     - 0
     - 4,608
     - P1-power-baseline.rst
   * - P1
     - stitch
     - sign-off, SIGNOFF PASS
     - +78.0
     - 0
     - +8.1
     - 0
     - 0
     - 2,598
     - P1-power-baseline.rst
   * - P1
     - top
     - sign-off, SIGNOFF PASS; frozen budgets missed on two ``cl_`` sides
     - +35.7
     - 0
     - +13.9
     - 0
     - 0
     - 1,423
     - P1-power-baseline.rst
   * - R1
     - slice
     - sign-off, SIGNOFF PASS (release bars)
     - +30.9
     - 0
     - +2.3
     - 0
     - 0
     - 4,840
     - R1-power-release.rst
   * - R1
     - stitch
     - sign-off, SIGNOFF PASS (release bars)
     - +29.6
     - 0
     - +9.1
     - 0
     - 0
     - 2,337
     - R1-power-release.rst
   * - R1
     - top
     - sign-off, SIGNOFF FAIL: equivalence broken by the scan chain order
     - +36.2
     - 0
     - +14.9
     - 0
     - 0
     - 1,315
     - R1-power-release.rst
   * - R2
     - top
     - sign-off, SIGNOFF PASS, 30 checks
     - +39.1
     - 0
     - +11.5
     - 0
     - 0
     - 1,334
     - R1-power-release.rst
   * - R3
     - slice
     - routed, hold ECO on run R1's layout
     - +25.0
     - 0
     - +10.2
     - 0
     - not run
     - 4,840
     - R3-hold-eco.rst
   * - R3
     - top
     - routed, make checks 9 of 10 (two budget sides over)
     - +41.0
     - 0
     - +15.2
     - 0
     - not run
     - not measured
     - R3-hold-eco.rst
   * - R4
     - slice
     - sign-off, SIGNOFF PASS, 29 checks with the release bars
     - +30.9
     - 0
     - +8.1
     - 0
     - 0
     - 4,840
     - R4-release.rst
   * - R4
     - stitch
     - sign-off, SIGNOFF PASS, 29 checks with the release bars
     - +29.6
     - 0
     - +10.1
     - 0
     - 0
     - 2,337
     - R4-release.rst
   * - R4
     - top
     - sign-off, SIGNOFF FAIL: port skew at the ingress registers
     - +47.7
     - 0
     - +14.3
     - 0
     - 0
     - 1,289
     - R4-release.rst
   * - R5
     - top
     - sign-off, SIGNOFF PASS, 30 checks with the release bars
     - +72.9
     - 0
     - +9.3
     - 0
     - 0
     - 1,316
     - R4-release.rst
   * - M2
     - stitch
     - mutant check without the release bars, 30 of 30 and 17 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - M2-mutants.rst
   * - M2
     - top
     - mutant check, 28 of 30 and 17 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - M2-mutants.rst
   * - M3
     - slice, stitch, top
     - unit benches for three survivors and a proof of one, no sign-off check
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - M3-mutants.rst
   * - V1
     - slice, stitch, SRAM wrappers
     - RTL equivalence with release 1.1, 17 of 18 units proved
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - V1-release-equivalence.rst
   * - H1
     - slice, stitch (R4), top (R5)
     - hold at FF, flow against sign-off on every end; FF margins of the
       budget links
     - not run
     - not run
     - +8.1, +10.1, +9.3 (sign-off)
     - not run
     - not run
     - not measured
     - H1-hold-allowance.rst
   * - D1
     - slice
     - slack check alone, PASS
     - +25.4
     - 0
     - +9.5
     - 0
     - not run
     - 4,868
     - D1-dead-drivers.rst
   * - D1
     - stitch
     - slack check alone, PASS
     - +33.1
     - 0
     - +10.3
     - 0
     - not run
     - 2,392
     - D1-dead-drivers.rst
   * - Q1
     - slice
     - sign-off, SIGNOFF PASS, 29 checks with the release bars
     - +30.9
     - 0
     - +8.1
     - 0
     - 0
     - 4,840
     - Q1-reproduce.rst
   * - Q1
     - stitch
     - sign-off, SIGNOFF PASS, 29 checks with the release bars
     - +29.6
     - 0
     - +10.1
     - 0
     - 0
     - 2,337
     - Q1-reproduce.rst
   * - Q1
     - top
     - sign-off, SIGNOFF PASS, 30 checks with the release bars
     - +72.9
     - 0
     - +9.3
     - 0
     - 0
     - 1,316
     - Q1-reproduce.rst
   * - SC1
     - slice
     - recovery and final outputs, spare report PASS
     - +25.0
     - 0
     - +12.6
     - 0
     - 0
     - not measured
     - SC1-spares.rst
   * - SC1
     - stitch
     - recovery and final outputs, spare report PASS
     - +25.6
     - 0
     - +11.0
     - 0
     - 0
     - not measured
     - SC1-spares.rst
   * - SC1
     - top
     - final outputs, sign-off's timing checks PASS, flat timing PASS
     - +40.4
     - 0
     - +16.4
     - 0
     - 0
     - not measured
     - SC1-spares.rst
   * - R6
     - slice
     - sign-off, SIGNOFF PASS, 29 checks with the release bars
     - +25.6
     - 0
     - +10.0
     - 0
     - 0
     - 4,896
     - R6-release.rst
   * - R6
     - stitch
     - sign-off, SIGNOFF PASS, 29 checks with the release bars
     - +34.1
     - 0
     - +10.4
     - 0
     - 0
     - 2,356
     - R6-release.rst
   * - R6
     - top
     - sign-off, SIGNOFF PASS, 30 checks with the release bars
     - +20.6
     - 0
     - +15.1
     - 0
     - 0
     - 1,399
     - R6-release.rst
   * - E2
     - slice ECO
     - ECO stage, first mapping (trial)
     - -39.7 (estimate at ``seed_rd``)
     - not judged
     - +76.4
     - 0
     - 0
     - 4,896
     - E2-eco-trials.rst
   * - E2
     - slice ECO
     - ECO stage, third mapping (trial), sign-off without the release bars
     - +25.6
     - 0
     - +10.9
     - 0
     - 0
     - 4,896
     - E2-eco-trials.rst
   * - E3
     - slice ECO
     - sign-off, SIGNOFF PASS, 29 checks (record run)
     - +25.6
     - 0
     - +10.9
     - 0
     - 0
     - 4,896
     - E3-release.rst
   * - E3
     - top ECO
     - sign-off, SIGNOFF PASS, 30 checks (record run)
     - +20.6
     - 0
     - +15.0
     - 0
     - 0
     - 1,399
     - E3-release.rst
   * - E4
     - slice
     - sign-off, SIGNOFF PASS, 28 checks (record run), scan_en timed in shift mode
     - +25.6
     - 0
     - +10.0
     - 0
     - 0
     - 4,896
     - E4-release.rst
   * - E4
     - stitch
     - sign-off, SIGNOFF PASS, 28 checks (record run)
     - +34.1
     - 0
     - +10.4
     - 0
     - 0
     - 2,356
     - E4-release.rst
   * - E4
     - top
     - sign-off, SIGNOFF PASS, 29 checks (record run); make checks 11 of 12, 8 shift-mode budget sides over
     - +20.6
     - 0
     - +15.1
     - 0
     - 0
     - 1,399
     - E4-release.rst
   * - E4
     - slice ECO
     - sign-off, SIGNOFF PASS, 29 checks (record run)
     - +25.6
     - 0
     - +10.9
     - 0
     - 0
     - 4,896
     - E4-release.rst
   * - E4
     - top ECO
     - release 1.3.2's ECO, sign-off, SIGNOFF PASS, 30 checks (record run)
     - +20.6
     - 0
     - +15.1
     - 0
     - 0
     - 1,399
     - E4-release.rst
   * - L1
     - block
     - release 1.3's bench on release 1.3.1's RTL, and the patched bench, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - L1-locked-bench.rst
