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

**Status.** Release 1.0 is commit 2a23582, built once as run r1 by `make
signoff` in a fresh clone (`runs/release_1.0.rst`). Both levels give SIGNOFF
PASS on that build, the partition against the port budgets that the top
takes (`constraints/dpr_pipe.budget.tcl`, plan section 5.4), and flat timing
of both levels closes in all four placements. The project's own checks of the
top fail only on the plan's clock-tree limits per level, which stand in
`signoff/pending` with their figures; the list below says what else is open.
The requirements' rate for alternating 16-node tenants cannot be met by four
single-port graph memories and is recorded at 250 PHVs per 1,000 cycles. The
RTL is frozen at commit f23312e. Every figure below comes from run r1 unless
its row names another run.

## Targets and results

`runs/runs.csv` lists every run with its commit and command; the release
record gives the sign-off reports as printed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | partition PASS (28 passed); top PASS (29 passed) | r1 |
| Core clock, setup, SS / TT / FF | 709 ps, slack >= 0 | partition +2.0 / +65.0 / +99.9 ps; top +6.1 / +107.2 / +158.1 ps | r1 |
| Hold, SS / TT / FF | slack >= 0 | partition +29.3 / +18.5 / +12.5 ps; top +25.9 / +17.3 / +9.2 ps | r1 |
| Partition port budgets | derived from the top, by group and placement | 14 groups; the top takes at most 308.2 of 332 ps (PHV control), 468.8 of 487 (PHV data), 161.9 of 170 (reset); `make budget_check` passes in both modes | r1 |
| Flat timing, both levels, four placements | slack >= 0 | setup +6.10 ps and hold +26.06 ps (func, SS); hold +9.73 ps (func, FF); shift met | `make flat_timing`, r1 |
| Read slack per bank, flat | >= 0 | 353.9 ps (sideband bank) to 407.6 ps at SS, equal in all four placements; at least 375.2 ps at FF | `make flat_timing`, r1 |
| AXI4-Lite clock | 705 MHz, derived from clk | generated clock at the `axi_clk` port, 20 ps of pin skew between the domains in both modes | r1 |
| Scan shift | 100 MHz | met in sign-off at every corner | r1 |
| Port budgets N / S / W | 320 / 250 / 700 ps | as specified (sign-off's sdc check passes) | r1 |
| Outline and die area | near square, 0.9 to 1.1; at most 152,000 um2 (partition 26,500) | 371.5 x 408.2 um, 1.10; 151,669 um2; partition 26,441 um2 | r1 |
| Channels | at most 12 um, plain | 10.8 um, repeaters only | `make channels`, r1 |
| Monitor keep-out | 20 x 20 um, 12 um east of the axis | clear of cells and M1-M7 wires | `make channels`, r1 |
| Partition start utilization | 56% | 55.8% | r1 |
| Routing layers | partition M1-M6, top M1-M7 | as specified | r1 |
| Static IR drop per rail | 1.0% partition + 2.0% top | partition VDD 0.60%, VSS 0.52%; top VDD 1.90%, VSS 1.88% | r1 |
| SLVT share | at most 28% per level | top 14.5%; partition 7.1% | `make slvt_share`, r1 |
| Clock tree at SS, per level (plan 4.1) | skew 30 ps at each level; partition 240 ps; top 250 ps to the partition pins, 470 ps to its registers, boundary skew 15 ps | partition 227.0 ps, skew 18.0 ps (passes); top skew 33.8 ps, partition pins 242.7 ps, registers 499.1 ps, boundary skew 20.9 to 57.8 ps (fails) | `make clock_tree`, r1 |
| Clock-tree slew, every corner and mode | 60 ps | top 57.5 ps at SS; partition 60.6 ps at SS on one pin (fails), 55.5 ps at TT | `make clock_slew`, r1 |
| Rate, rate workload | 500 PHVs per 1,000 cycles | partition 500.3; top 500 | r1 benches |
| Rate, alternating 16-node tenants | 500 (conflict with requirement 2) | 250, not met | r1 partition bench |
| Read latency, issue to staging | 6 cycles, equal for every bank | 6, spread 0 | r1 partition bench |
| Size | about 315,000 cells and 84 SRAMs placed | 354,937 cells (4 x 68,348 + 81,545), 84 SRAMs | r1 |
| Mutants | 26 of 30, 14 of 20 | partition 30 / 20; top 28 / 20 | r1 |

## Open items

- Top clock tree: skew 33.8 ps, insertion 499.1 ps and boundary skew 20.9 to 57.8 ps at SS against the plan's limits per level (`signoff/pending`). Three attempts on the trunk missed (`runs/chixoy_dpr/clock_trunk_trials.rst`): boundary stations on their partition's branch (trial c03) cut the boundary derate from 56.8 to 39.1 ps but added 10,276 hold buffers and 59.3 ps of skew, with no sign-off run, so the release keeps t25's clock script.
- Size of the top: the flow adds about 40,000 cells to the 37,338 of synthesis. Most of its 16,000 hold buffers are padding from hold repair on estimated wires (a trial on t25 removed 9,420 of them), and about 12,000 repair buffers answer a crosstalk rule of the router's repair (`runs/chixoy_dpr/t25_cell_mix.rst`). Neither is changed in the flow yet.
- Partition clock-tree slew: one pin of the partition's tree at 60.6 ps at SS against the constraints' 60 ps (`make clock_slew`, `signoff/pending`), so `make signoff` fails on the partition's own checks; the tree is built to 40 ps and the wire into that buffer adds the rest. A partition run with a tighter tree target has not been made.
- Partition setup margin: +2.0 ps at SS on a PHV input, closed against a budget of 487 ps; the top's ECO aims each partition pin 12 ps inside its budget.
- The top's static drop, VDD 1.90% against its 2.0% share, has little margin.
- Two mutants of the top survive that no test at the ports can reach (`runs/mutants.rst`).
- `signoff run --release`: not run on either level in this release (each is another whole run, 37 and 88 minutes on r1); `runs/signoff.csv` holds the r1 figures that it compares against.
- `make signoff` on r1 ends with 4 passed and 3 failed: the partition clock-tree slew and the top clock tree above, and the hand-off step, whose read-back check refused its session because make passed `SIGNOFF_CORES` into it. The fix (every SIGNOFF_* variable unset for that session) is committed but not yet run, so release 1.0 has no hand-off manifest from r1; its views were built.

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
