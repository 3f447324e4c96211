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
signed off (see Work toward release 1.2, figures from run t66 of the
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

The flow of the current commit carries a new clock structure at the top
(plan, section 4.1): a fixed trunk from the spine's centre to the four
partition pins, spine taps on a root of their own, the stations that
exchange data with a partition fed from behind its pin buffer, trees built
below the taps to a skew bound without looking at the data paths, and a
balance of every branch at the tree stage and again on the routed wires
in the ECO. It is not yet released, and its layouts have not been signed
off. The following table gives the top's own checks on run t66, the
committed flow's layout (scratch, r5's partitions), against r5
(`runs/chixoy_dpr/t57_t68_clock_structure.rst`).

| Item (top, SS unless marked) | Limit | 1.1 (r5) | t66 | Met on t66 |
|---|---|---|---|---|
| `core_clk` skew, SS / FF | 30 ps | 44.2 / 22.5 ps | 33.1 / 35.3 ps | no |
| Insertion to the top's registers | 470 ps | 516.1 ps | 457.4 ps | yes |
| Insertion to the partition pins | 250 ps | 254.4 to 256.4 ps | 229.8 to 237.8 ps | yes |
| Boundary skew against the partitions | 15 ps | 12.1 to 55.5 ps | -10.9 to +18.2 ps | no |
| `axi_clk` insertion | 470 ps | 492.6 ps | 437.4 ps | yes |
| Unshared clock path, each side, SS and FF | 250 ps | 426.5 ps | at most 226.2 ps | yes |
| Clock-tree slew, SS / TT | 60 ps | 59.1 ps at SS | 64.7 / 60.5 ps | no |
| Flat setup, func, SS | 10 ps | +14.59 ps | +14.59 ps | yes |
| Flat hold at FF, func / shift | 5 ps | +6.45 / +3.01 ps | +7.42 / +7.42 ps | yes |
| Top cells placed | 58,000 | 59,081 | 60,360 | no |

With this flow, `make signoff` fails on the top's clock tree, clock-tree
slew and cell count (`signoff/pending`), and its slew of 60.5 ps at TT is
over the limit that sign-off applies at the typical corner, so the top's
sign-off is expected to fail until that is mended. Release 1.1 stays the
release.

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

- Top clock tree: skew 44.2 ps, insertion 516.1 ps, 254.4 to 256.4 ps at the partition pins and boundary skew 12.1 to 55.5 ps at SS on r5, against the plan's limits per level (`signoff/pending`). The new clock structure of the current flow meets the insertion, pin, AXI and unshared-path limits on run t66, but misses the skew at SS (33.1 ps) and FF (35.3 ps) and the boundary skew (-10.9 to +18.2 ps): a delay buffer moves a branch by 25 to 28 ps, and the burst inner stations of u_pipe1 and u_pipe3 end after their partitions' registers. The review of the structure (`doc/design_review.rst`, section 8) lists what stays open.
- Clock-tree slew on the current flow: 64.7 ps at SS and 60.5 ps at TT at the north arm's input on run t66, over the 60 ps limit (`signoff/pending`); r5 read 59.1 ps at SS.
- Top cells: 59,081 against 58,000 (`signoff/pending`). Hold at FF on the PHV inputs, counted from the fast corner's reference register as sign-off counts it, costs about 2,500 hold buffers; setup repair aims 10 ps past zero since sign-off reads the long port nets up to 8 ps slower than the flow. Without the placement's repairs (run t51) or with setup repair aimed 5 ps past zero (run t52) the top had more cells (`runs/chixoy_dpr/t30_t33_recovery.rst`, `runs/chixoy_dpr/t50_t56_power.rst`).
- Crosstalk is neither analysed nor repaired at either level. Sign-off times the extracted wires in OpenROAD's timer, which counts each coupling capacitance as a plain load, and neither `signoff help timing` nor `signoff/*.toml` offers or sets an analysis of switching neighbours. The router's noise repair of nets into and over the partitions is turned off (`tools/layout_hooks.tcl`). Crosstalk delay and glitches are therefore unchecked, above all on the spine buses: four PHV links of 569 bits and four burst links of 539 bits, whose nets run up to 173 um at minimum width, and at minimum spacing where two lie on neighbouring tracks. What limits the coupling is their layer and spacing plan (`doc/plan.rst`, section 6.1). On r5 the track beside their long wires is empty along 78.5% of the length on M3, 57.3% on M5 and 56.4% on M7.
- Flat hold at FF in shift mode: +3.01 ps on r5 from the AXI input `s_axi_wdata[3]` to `u_axi_slave.w_data[3]`, across the 28 ps of uncertainty between the shift clocks, against release 1.1's 5 ps. No repair of the flow reads the shift constraints. An ECO that times both modes gave +6.45 ps on r5's layout (run t76) but -3.89 ps with the new clock structure (run t68), so it was taken out; the current flow reads +7.42 ps on run t66 (`runs/chixoy_dpr/t75_shift_hold.rst`).
- The flow reads the top's port paths up to 8 ps better than sign-off for setup and the partition 7.4 ps worse, so setup repair aims 10 ps past zero; the cause has not yet been found path by path.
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
| `make ci THREADS=8` | The test command: sign-off's source checks of both levels (lock, design, bench, coverage, mutants), both levels' flows through the ECO on the routed database, early sign-off, equivalence, and the floorplan and scan targets; ends with `N passed, N failed` |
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
