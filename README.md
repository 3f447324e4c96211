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

**Status.** Release 1.0 is commit 549ad5b (tag `v1.0`), built as run r2 by
`make signoff` in a fresh clone with an empty `build/` (`runs/release_1.0.rst`).
r2 was started at commit 100bd64; the commits up to 549ad5b change only the
CI and hand-off checks, the hand-off SDC writer and documents, and a clone of
549ad5b on r2's build finds every layout stage unchanged. Both levels give
SIGNOFF PASS on r2, the partition against the port budgets that the top
takes (`constraints/dpr_pipe.budget.tcl`, plan section 5.4), and
`signoff run --release` passes on both levels. Flat timing of both levels
closes in all four placements, and the hand-off views and manifest come from
r2 (`runs/handoff_r2_manifest.rst`); CI of 549ad5b passed 10 of 10. The project's own checks fail only on
the plan's clock-tree limits per level at the top, which stand in
`signoff/pending` with their figures; the list below says what else is open.
The requirements' rate for alternating 16-node tenants cannot be met by four
single-port graph memories and is recorded at 250 PHVs per 1,000 cycles. The
RTL is frozen at commit f23312e. Every figure below comes from run r2 unless
its row names another run.

## Targets and results

`runs/runs.csv` lists every run with its commit and command; the release
record gives the sign-off reports as printed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | partition PASS (28 passed; `--release` PASS, 29 with record); top PASS (29 passed); `--release` PASS (30 with record) | r2 |
| Core clock, setup, SS / TT / FF | 709 ps, slack >= 0 | partition +1.2 / +63.3 / +73.2 ps; top +20.7 / +117.6 / +164.2 ps | r2 |
| Hold, SS / TT / FF | slack >= 0 | partition +30.4 / +18.2 / +12.3 ps; top +13.8 / +11.5 / +5.5 ps | r2 |
| Partition port budgets | derived from the top, by group and placement | 14 groups; the top takes at most 309.5 of 332 ps (PHV control), 464.5 of 487 (PHV data), 157.7 of 170 (reset); `make budget_check` passes in both modes | r2 |
| Flat timing, both levels, four placements | slack >= 0 | setup +14.38 ps and hold +14.25 ps (func, SS); hold +10.81 ps (func, FF); shift met | `make flat_timing`, r2 |
| Read slack per bank, flat | >= 0 | 352.4 ps (bank 0) to 407.2 ps at SS, equal in all four placements; at least 372.7 ps at FF | `make flat_timing`, r2 |
| AXI4-Lite clock | 705 MHz, derived from clk | generated clock at the `axi_clk` port, 20 ps of pin skew between the domains in both modes | r2 |
| Scan shift | 100 MHz | met in sign-off at every corner | r2 |
| Port budgets N / S / W | 320 / 250 / 700 ps | as specified (sign-off's sdc check passes) | r2 |
| Outline and die area | near square, 0.9 to 1.1; at most 152,000 um2 (partition 26,500) | 371.5 x 408.2 um, 1.10; 151,669 um2; partition 26,441 um2 | r2 |
| Channels | at most 12 um, plain | 10.8 um, repeaters only | `make channels`, r2 |
| Monitor keep-out | 20 x 20 um, 12 um east of the axis | clear of cells and M1-M7 wires | `make channels`, r2 |
| Partition start utilization | 56% | 55.8% | r2 |
| Routing layers | partition M1-M6, top M1-M7 | as specified | r2 |
| Static IR drop per rail | 1.0% partition + 2.0% top | partition VDD 0.60%, VSS 0.52%; top VDD 1.90%, VSS 1.88% | r2 |
| SLVT share | at most 28% per level | top 14.5%; partition 6.5% | `make slvt_share`, r2 |
| Clock tree at SS, per level (plan 4.1) | skew 30 ps at each level; partition 240 ps; top 250 ps to the partition pins, 470 ps to its registers, boundary skew 15 ps | partition 230.9 ps, skew 16.4 ps (passes); top skew 35.2 ps, partition pins 223.2 ps, registers 481.1 ps, boundary skew 20.4 to 43.6 ps (fails) | `make clock_tree`, r2 |
| Clock-tree slew, every corner and mode | 60 ps | partition 50.6 ps, top 54.4 ps at SS | `make clock_slew`, r2 |
| Rate, rate workload | 500 PHVs per 1,000 cycles | partition 500.3; top 500 | r2 benches |
| Rate, alternating 16-node tenants | 500 (conflict with requirement 2) | 250, not met | r2 partition bench |
| Read latency, issue to staging | 6 cycles, equal for every bank | 6, spread 0 | r2 partition bench |
| Size | about 315,000 cells and 84 SRAMs placed | 352,160 cells (4 x 68,838 + 76,808), 84 SRAMs | r2 |
| Mutants | 26 of 30, 14 of 20 | partition 30 / 20; top 28 / 20 | r2 |

## Open items

- Top clock tree: skew 35.2 ps, insertion 481.1 ps and boundary skew 20.4 to 43.6 ps at SS against the plan's limits per level (`signoff/pending`), so `make signoff` fails on the top's own checks. Three attempts on the trunk missed (`runs/chixoy_dpr/clock_trunk_trials.rst`).
- Partition setup margin: +1.2 ps at SS on the input `phv_hv[10]`, closed against the PHV data budget of 487 ps. Its port buffer stands 97 um from the pin next to the register; a trial with every input buffer at its pin (p15, not kept) moved the worst path to one with 110 ps of hold buffers and gained 0.2 ps in the flow, so the margin rests on the budget split between the levels.
- Size of the top: the flow adds about 39,500 cells to the 37,327 of synthesis. Most hold buffers are padding from hold repair on estimated wires (a trial on t25 removed 9,420 of them), and about 12,000 repair buffers answer a crosstalk rule of the router's repair (`runs/chixoy_dpr/t25_cell_mix.rst`). Neither is changed in the flow yet.
- Top hold at FF: +5.5 ps on an input port path in sign-off (`phv1_data[99]`).
- The top's static drop, VDD 1.90% against its 2.0% share, has little margin.
- Two mutants of the top survive that no test at the ports can reach (`runs/mutants.rst`).
- `make signoff` on r2 ends with 5 passed and 2 failed: the top clock tree above, and the hand-off step at 100bd64, which passes at 549ad5b on the same build (release record, section 5).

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
| `make checks LEVEL=...` | The project's own checks of one level: utilization, outline, channels and keep-out, SLVT share, clock skew and insertion delay per level, clock-tree slew at every corner and mode, flat timing with per-bank read slack, scan flush, four-state reset, and at the top the partition port budgets |

A stage reruns when the content of its inputs changes. `signoff/pending` lists
what is not met yet, with its figure.

## Documents

- `doc/plan.rst`: the design plan, with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and the behaviour seen at them
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/design_review.rst`: review findings and the test or run that answers each
- `runs/`: the table of runs, a record of each run that decided something, and the sign-off excerpts
