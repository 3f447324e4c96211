# Chixoy-DPR

Chixoy-DPR is the egress deparser of one quarter of a data-center switch, built
in the ASAP7 kit for a 1.41 GHz core clock. The subsystem `chixoy_dpr` places
one hardened partition, `dpr_pipe`, four times around a spine. Each partition
serves one 400 Gb/s egress pipe: it stores packet header vectors (PHVs) from
the match-action pipeline, follows the tenant's emit graph, and sends the
chosen header bytes as 64-byte bursts over a credit-based link. The spine
carries the links between the die edge and the partitions and holds the
AXI4-Lite slave for graph writes, readback and tenant enables.

<img src="runs/pictures/chixoy_dpr.png" width="300" alt="Routed layout of chixoy_dpr">

**Status.** Release 1.1 is commit d285274 (build r5): one `make signoff
THREADS=4 SIGNOFF_CORES=4 HANDOFF_RUN=r5` in a fresh clone gives SIGNOFF
PASS at both levels (the partition with 28 checks passed, the top with 29,
release 1.1's power and area goals included), and `signoff run --release`
then gives SIGNOFF PASS on both (29 and 30, with the record of
`runs/signoff.csv`). `make signoff` still fails, on the top's own checks:
the clock tree against the plan's limits per level and the placed cells
against release 1.1's 58,000. The top's clock tree is open. The current commit's
flow carries a new, unreleased clock structure whose layouts have not been
signed off (see Work toward release 1.2, figures from scratch run t88 of the
commit that records it); its misses stand in `signoff/pending`. Release 1.0 is commit 549ad5b (build
r2, `runs/release_1.0.rst`). Releases are named by commit. The RTL is
frozen at commit f23312e. The requirements' rate for alternating 16-node
tenants cannot be met by four single-port graph memories and is recorded
at 250 PHVs per 1,000 cycles. Each figure below names its build: r2 at
549ad5b, r5 at d285274 (`runs/release_1.1.rst`).

## Targets and results

`runs/runs.csv` lists every run with its commit and command; the release
records give the sign-off reports as printed.

| Target | Specification | Release 1.0 (r2) | Release 1.1 (r5) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | partition PASS (28); top PASS (29); `--release` PASS on both | partition PASS (28); top PASS (29); `--release` PASS on both (29 and 30) |
| Core clock, setup, SS / TT / FF | 709 ps, slack >= 0 | partition +1.2 / +63.3 / +73.2 ps; top +20.7 / +117.6 / +164.2 ps | partition +21.0 / +65.1 / +75.4 ps; top +17.3 / +107.0 / +148.6 ps |
| Hold, SS / TT / FF | slack >= 0 | partition +30.4 / +18.2 / +12.3 ps; top +13.8 / +11.5 / +5.5 ps | partition +23.4 / +16.3 / +8.7 ps; top +24.2 / +16.1 / +5.3 ps |
| Partition port budgets | derived from the top, by group and placement | the top takes at most 309.5 of 332 ps (PHV control), 464.5 of 487 (PHV data), 157.7 of 170 (reset) | 267.6 of 332, 441.2 of 487, 154.5 of 170; every group within its budget in both modes |
| Flat timing, both levels, four placements | slack >= 0 | setup +14.38 ps and hold +14.25 ps (func, SS); hold +10.81 ps (func, FF) | setup +14.59 ps and hold +17.40 ps (func, SS); hold +6.45 ps (func, FF) and +3.01 ps (shift, FF) |
| Read slack per bank, flat | >= 0 | 352.4 to 407.2 ps at SS, at least 372.7 ps at FF, equal in all four placements | at least 354.1 ps (sideband bank) at SS and 384.8 ps at FF, equal in all four placements |
| AXI4-Lite clock | 705 MHz, derived from clk | generated clock at the `axi_clk` port, 20 ps of pin skew between the domains in both modes | as r2 |
| Scan shift | 100 MHz | met at every corner | met at every corner (partition +3.6 ns, top +562 ps at SS) |
| Port budgets N / S / W | 320 / 250 / 700 ps | as specified | as specified |
| Outline and die area | near square, 0.9 to 1.1; at most 152,000 um2 (partition 26,500) | 371.5 x 408.2 um, 1.10; 151,669 um2; partition 26,441 um2 | as r2 |
| Channels and monitor keep-out | at most 12 um, plain; 20 x 20 um clear | 10.8 um, repeaters only; clear | as r2 (`make channels` passes) |
| Partition start utilization | 56% | 55.8% | 55.8% |
| Routing layers | partition M1-M6, top M1-M7 | as specified | as specified; the top's clock nets on M5-M7 |
| Static IR drop per rail | 1.0% partition + 2.0% top | partition VDD 0.60%, VSS 0.52%; top VDD 1.90%, VSS 1.88% | partition VDD 0.60%, VSS 0.52%; top VDD 1.90%, VSS 1.87% |
| SLVT share | at most 28% per level | top 14.5%; partition 6.5% | top 12.5%; partition 6.7% |
| Clock tree at SS, per level (plan 4.1) | skew 30 ps at each level; partition 240 ps; top 250 ps to the partition pins, 470 ps to its registers, boundary skew 15 ps | partition 230.9 ps, skew 16.4 ps; top skew 35.2 ps, pins 223.2 ps, registers 481.1 ps, boundary skew 20.4 to 43.6 ps (fails) | partition 229.4 ps, skew 15.5 ps (passes); top skew 44.2 ps, pins 256.4 ps, registers 516.1 ps, boundary skew 12.1 to 55.5 ps (fails) |
| Clock-tree slew, every corner and mode | 60 ps | partition 50.6 ps, top 54.4 ps at SS | partition 52.0 ps, top 59.1 ps at SS |
| Rate, rate workload | 500 PHVs per 1,000 cycles | partition 500.3; top 500 | partition 500.3; top 500 |
| Read latency, issue to staging | 6 cycles, equal for every bank | 6, spread 0 | 6, spread 0 |
| Size | about 315,000 cells and 84 SRAMs placed | 352,160 cells (4 x 68,838 + 76,808), 84 SRAMs | 327,733 cells (4 x 67,163 + 59,081), 84 SRAMs |
| Mutants | 26 of 30, 14 of 20 | partition 30 / 20; top 28 / 20 | both levels pass (sign-off's mutants check) |

## Work toward release 1.2

The flow of the current commit is not yet released, and its layouts have not
been signed off whole. It carries three changes against release 1.1:

- A new clock structure at the top (plan, section 4.1): a fixed trunk from
  the spine's centre to the four partition pins, with a root each for the
  two arms and the spine taps; the stations that exchange data with a
  partition fed over repeaters from behind its pin buffer; trees built
  below the taps to a skew bound without looking at the data paths; and a
  balance of every branch by delay buffers and cell sizes, at the tree
  stage and again on routed, extracted wires in the ECO.
- Routed wires read as sign-off reads them (sign-off's extractor, inputs of
  one signal timed one by one), so that the flow reads every register and
  input path within 0.9 ps of sign-off; repair margins set to release
  1.2's goals (`runs/chixoy_dpr/t70_t74_agreement.rst`).
- Power recovery at the partition's ECO, SLVT to LVT only
  (`runs/dpr_pipe/p25_power.rst`: 231.65 mW against 231.88 mW, SLVT share
  2.08% against 6.71%).

The following table gives the top's own checks on run t88, the committed
flow's top on r5's partition views (scratch), against r5
(`runs/chixoy_dpr/t57_t88_clock_structure.rst`).

| Item (top, SS unless marked) | Limit | 1.1 (r5) | t88 | Met on t88 |
|---|---|---|---|---|
| `core_clk` skew, SS / FF | 30 ps | 44.2 / 22.5 ps | 28.0 / 23.5 ps | yes |
| Insertion to the top's registers | 470 ps | 516.1 ps | 451.7 ps | yes |
| Insertion to the partition pins | 250 ps | 254.4 to 256.4 ps | 229.0 to 232.3 ps | yes |
| Boundary skew against the partitions | 15 ps | 12.1 to 55.5 ps | -14.0 to +5.9 ps | yes |
| `axi_clk` insertion | 470 ps | 492.6 ps | 434.4 ps | yes |
| Unshared clock path, each side, SS and FF | 250 ps | 426.5 ps | at most 223.5 ps | yes |
| Clock-tree slew, SS / TT | 60 ps (55 at SS aimed) | 59.1 ps at SS | 64.3 / 59.1 ps | no, at SS |
| Flat setup, func, SS | +10 ps | +14.59 ps | +8.98 ps | no |
| Flat hold at FF, func / shift | +5 ps | +6.45 / +3.01 ps | +6.94 / +6.94 ps | yes |
| Top cells placed | 58,000 | 59,081 | 58,143 | no |
| SLVT share, top | no worse than 1.1 | 12.5% | 11.82% | yes |

With this flow `make signoff` is expected to fail on the top's clock-tree
slew and cell count (`signoff/pending`). Release 1.1 stays the release.

## Targets of release 1.1

The targets of release 1.1 take back area and power without giving away
margin. The following table gives them against r2 and r5.

| Item | 1.0 (r2) | Target of 1.1 | 1.1 (r5) | Met |
|---|---|---|---|---|
| Top cells placed | 76,808 | at most 58,000 | 59,081 | no |
| Subsystem cells placed | 352,160 | at most 335,000 | 327,733 | yes |
| `cell_area_um2`, partition / top's own | 10,622.9 / 10,150.7 | below 1.0 | 10,486.6 / 8,618.9 | yes |
| `power_mw`, partition / top | 232.25 / 961.8 | below 1.0 | 231.88 / 961.03 | yes |
| Setup slack at SS, every level and mode, and flat | partition +1.2 ps | at least +5 ps | partition +21.0, top +17.3, flat +14.59 ps | yes |
| Hold slack at FF, every level and mode, and flat | top +5.5 ps | at least +5 ps | partition +8.7, top +5.3, flat +6.45 ps (func) and +3.01 ps (shift) | no: flat in shift mode |
| SLVT share | top 14.5%, partition 6.5% | no worse than 1.0 | top 12.5%, partition 6.7% | top yes, partition no |
| IR drop, clock slew, budgets, flat read slack, die area | as above | no worse than 1.0 | as above | no: both levels' clock slew is worse; the rest yes |

## Open items

- Top clock tree of release 1.1: skew 44.2 ps, insertion 516.1 ps, 254.4 to 256.4 ps at the partition pins and boundary skew 12.1 to 55.5 ps at SS on r5, against the plan's limits per level. The current flow's structure passes the top's clock check at SS and FF on run t88 (above); it is not yet released or signed off. Findings CR-1 (boundary derate cost against the 40 ps allowance), CR-4 (boundary skew per pair in flat timing: -15.4 to +25.3 ps on t88) and CR-10 of its review stay open (`doc/design_review.rst`, section 8).
- Clock-tree slew on the current flow: two pins of the tree of u_pipe2's station registers read 60.1 and 64.3 ps at SS on run t88 (59.1 ps at TT), over the 60 ps limit (`signoff/pending`).
- Flat setup on the current flow: +8.98 ps at SS on run t88 (a north port path into a PHV pin station), against release 1.2's +10 ps. Balancing the top to the partitions' flat mean, 5.4 ps after their own figure, gave +14.59 ps but cost skew and flat hold (run t87).
- Top cells: 59,081 on r5 and 58,143 on run t88 against 58,000 (`signoff/pending`). Hold at FF on the PHV inputs, counted from the fast corner's reference register as sign-off counts it, costs about 2,500 hold buffers; setup repair aims 10 ps past zero since sign-off reads the long port nets up to 8 ps slower than the flow. Without the placement's repairs (run t51) or with setup repair aimed 5 ps past zero (run t52) the top had more cells (`runs/chixoy_dpr/t30_t33_recovery.rst`, `runs/chixoy_dpr/t50_t56_power.rst`).
- Crosstalk is neither analysed nor repaired at either level. Sign-off times the extracted wires in OpenROAD's timer, which counts each coupling capacitance as a plain load, and neither `signoff help timing` nor `signoff/*.toml` offers or sets an analysis of switching neighbours. The router's noise repair of nets into and over the partitions is turned off (`tools/layout_hooks.tcl`). Crosstalk delay and glitches are therefore unchecked, above all on the spine buses: four PHV links of 569 bits and four burst links of 539 bits, whose nets run up to 173 um at minimum width, and at minimum spacing where two lie on neighbouring tracks. What limits the coupling is their layer and spacing plan (`doc/plan.rst`, section 6.1). On r5 the track beside their long wires is empty along 78.5% of the length on M3, 57.3% on M5 and 56.4% on M7.
- Flat hold at FF in shift mode: +3.01 ps on r5 from the AXI input `s_axi_wdata[3]`; +6.94 ps on run t88 of the current flow. No repair of the flow reads the shift constraints: an ECO that timed both modes gave +6.45 ps on r5's layout (run t76) but -3.89 ps with the new clock structure (run t68), so it was taken out (`runs/chixoy_dpr/t75_shift_hold.rst`).
- The flow reads paths to output ports worse than sign-off (up to 47 ps at setup), since the two count an output's reference register differently; every register and input path agrees within 0.9 ps (`runs/chixoy_dpr/t70_t74_agreement.rst`).
- Clock-tree slew at SS reads 59.1 ps at the top and 52.0 ps in the partition, within the 60 ps limit but over release 1.0's 54.4 and 50.6 ps: the top's clock nets route on M5 to M7 since a level-one net behind a burst station's gate read 60.7 ps from M4 up (run t46).
- The partition's SLVT share is 6.7% against 6.5% in release 1.0; the ECO's power recovery (`flow/lib/recover_power.tcl`) runs at the top only.
- A sign-off run of the top alone (`--only`) has no partition sign-off beside it, so it leaves the partitions' power out, and its static drop omits their current: run t50 read VSS 1.41% where build r5, with the partitions, read 1.87% at `u_pipe2`.
- The flow reads the top's port paths up to 8 ps better for setup and 1 to 3 ps better for hold at FF than sign-off does.
- Two mutants of the top survive that no test at the ports can reach (`runs/mutants.rst`).

## Using the repository

The design tools are the ones installed on the machine: `tools/README.rst`
lists them, their versions and the step each one runs. Sign-off is the
installed command `signoff`, which the project needs and does not contain; only
its verdict SIGNOFF PASS counts as signed off. `build/` holds every result and
may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make ci THREADS=8` | The test command: sign-off's source checks of both levels (lock, design, bench, coverage, mutants), both levels' flows through the ECO on the routed database with setup and hold judged in each mode, early sign-off, equivalence, and the floorplan and scan targets; ends with `N passed, N failed` |
| `make views LEVEL=dpr_pipe` | The partition from RTL to GDS, and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode) |
| `make views LEVEL=chixoy_dpr PARTITION_BUILD=0` | The subsystem from RTL to GDS on the partition's views, with its netlist, SPEF and SDC per mode |
| `make handoff HANDOFF_RUN=NAME` | Both levels' views, checked and collected in `build/handoff/` with a manifest (`doc/integration.rst`, section 1) |
| `make signoff` | Every level rebuilt, then `signoff run --record` whole and the project's own checks for each, and `make handoff`; run it in a fresh clone |
| `make checks LEVEL=...` | The project's own checks of one level: utilization, outline, channels and keep-out, SLVT share, clock skew and insertion delay per level, the unshared clock path of the boundary register paths (top), clock-tree slew at every corner and mode, flat timing with per-bank read slack, scan flush, four-state reset, and at the top the partition port budgets and the placed cells of both levels |
| `make cell_mix LEVEL=...`, `make hold_spread LEVEL=...` | Cells of each stage by class, and the hold slack of the routed level on each wire estimate against extraction at FF and SS, in `build/LEVEL/reports/` |

A stage reruns when the content of its inputs changes. `signoff/pending` lists
what is not met yet, with its figure.

## Documents

- `doc/plan.rst`: the design plan, with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and the behaviour seen at them
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/design_review.rst`: review findings and the test or run that answers each
- `runs/`: the table of runs, a record of each run that decided something, and the sign-off excerpts
