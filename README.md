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

**Status.** Both levels are signed off. The partition `dpr_pipe` gives
SIGNOFF PASS on layout p06 with the bench of commit 2ab40dd (twelve runs), and
the subsystem `chixoy_dpr` gives SIGNOFF PASS on layout t25 (scripts of commit
4b4846e, sources of commit e3b4bf3; `runs/chixoy_dpr/t25_whole_signoff.rst`).
Flat timing of both levels closes in all four placements. The project's own
checks at the top fail only on the plan's clock tree limits (skew, insertion
delay and boundary skew). Each miss stands in `signoff/pending` with its figure, and the
list below says what else is open. The requirements' rate for alternating
16-node tenants cannot be met by four single-port graph memories and is
recorded at 250 PHVs per 1,000 cycles. The RTL is frozen at commit f23312e;
no RTL change has been made since. The figures below come from the runs
named; runs p06 and t25 are the ones in the hand-off.

## Targets and results

The figures come from the runs named in the last column; `runs/runs.csv` lists
every run with its commit and command.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | partition PASS; top PASS | p06; t25 |
| Core clock at SS, setup | 709 ps, slack >= 0 | partition +38.9 ps; top +7.0 ps | sign-off p06; t25 |
| Hold at SS and FF | slack >= 0 | partition +12.2 ps; top +10.4 ps | sign-off p06; t25 |
| Flat timing, both levels, four placements | slack >= 0 | setup +3.69 ps, hold +28.8 ps (func, SS); hold +10.4 ps (func, FF); shift met | `make flat_timing`, t25 |
| Read slack per bank, flat, SS | >= 0 | 347.0 ps (sideband bank) to 405.5 ps, equal in all four placements | `make flat_timing`, t25 |
| AXI4-Lite clock | 705 MHz, derived from clk | generated clock at the `axi_clk` port; met with 20 ps of pin skew added between the domains | sign-off t25 |
| Scan shift | 100 MHz | met, +509 ps flat at SS | t25 |
| Port budgets N / S / W | 320 / 250 / 700 ps | as specified (sdc check passes), met | sign-off t25 |
| Outline | near square, 0.9 to 1.1 | 371.5 x 408.2 um, 1.10 height over width | `make outline`, t25 |
| Channels | at most 12 um, plain | 10.8 um, repeaters only | `make channels`, t25 |
| Monitor keep-out | 20 x 20 um, 12 um east of the axis | clear of cells and M1-M7 wires | `make channels`, t25 |
| Partition start utilization | 56% | 55.8% | p06 |
| Routing layers | partition M1-M6, top M1-M7 | as specified | sign-off p06, t25 |
| Static IR drop per rail | 1.0% partition + 2.0% top | partition 0.60% / 0.52%; top VDD 1.90%, VSS 1.98% | sign-off p06; t25 |
| SLVT share | at most 28% per level | partition 6.9%; top 11.2% | `make slvt_share`, p06, t25 |
| Clock tree at SS, per level (plan) | skew 30 ps at each level; partition insertion 240 ps; top: 250 ps to the partition pins, 470 ps to its registers, boundary skew 15 ps | partition 15.6 / 232 ps; top skew 42.0 ps, pins 239.5 ps, registers 486.0 ps, boundary skew 2.6 to 39.9 ps | `make clock_tree`, p06, t25 |
| Clock-tree slew, every corner and mode | 60 ps | partition 48.7 ps; top 57.4 ps (both at SS) | `make clock_slew`, p06, t25 |
| Rate, rate workload | 500 PHVs per 1,000 cycles | partition 500.3; top 500 | benches |
| Rate, alternating 16-node tenants | 500 (conflict with requirement 2) | 250, not met | partition bench |
| Read latency, issue to staging | 6 cycles, equal for every bank | 6, spread 0 | partition bench |
| Size | about 315,000 cells and 84 SRAMs placed | 351,844 cells (4 x 68,539 + 77,688), 84 SRAMs | p06, t25 |
| Mutants | 26 of 30, 14 of 20 | partition 30 / 20; top 28 / 20 | sign-off p06; `--only` run of cc709eb; both passed again in the whole runs |

## Open items

- Top clock tree: skew 42.0 ps, insertion 486.0 ps and boundary skew up to 39.9 ps at SS against the plan's 30, 470 and 15 ps. The boundary paths share only the trunk's entry and pay 55 to 57 ps of derate (`make LEVEL=chixoy_dpr clock_breakdown`). Since commit 67ac155 the clock script hangs the stations that exchange data with a partition from that partition's half branch. Trial c03 built that way cut the boundary derate to 39.1 ps and raised the flat setup margin to +15.6 ps, but added 10,276 hold buffers and 59.4 ps of top skew (`runs/chixoy_dpr/clock_trunk_trials.rst`). Sign-off has not run on such a layout, so the hand-off stays on t25.
- Partition budgets: the partition closed against 30% of the period at its ports; the budgets derived from the top's routes (`constraints/dpr_pipe.budget.tcl`) ask 443 ps outside on the PHV inputs, which the partition alone misses by 53 ps (trial p07). Flat timing of both levels, which covers these paths, closes.
- The top's static drop on VSS, 1.98% at u_pipe2 against 2.0%, has little margin.
- The route stage of the top misses setup by 14.6 ps in the flow's own timing; the ECO stage closes it, and CI, which stops at routing, reads the miss against its pending row.
- In shift mode the constraints do not carry the 20 ps pin skew between `clk` and `axi_clk`; one timing session on the layout of t25 measured 35.0 ps of hold slack between the two trees at FF, and no standing check repeats it.
- Two mutants of the top survive that no test at the ports can reach (`runs/mutants.rst`).
- `make signoff` from a clean checkout was not run whole in this release; the sign-off runs above used the builds of the runs named, made by the same make targets.

## Using the repository

The design tools are the ones installed on the machine: `tools/README.rst`
lists them, their versions and the step each one runs. Sign-off is the
installed command `signoff`, which the project needs and does not contain; only
its verdict SIGNOFF PASS counts as signed off. `build/` holds every result and
may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make ci THREADS=8` | The test command: sign-off's source checks of both levels (lock, design, bench, coverage, mutants), both levels' flows through detailed routing, early sign-off, equivalence, and the floorplan and scan targets; ends with `N passed, N failed` |
| `make views LEVEL=dpr_pipe` | The partition from RTL to GDS, and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make views LEVEL=chixoy_dpr PARTITION_BUILD=0` | The subsystem from RTL to GDS on the partition's views |
| `make signoff` | Every level rebuilt from a clean checkout, then `signoff run` and the project's own checks for each |
| `make checks LEVEL=...` | The project's own checks of one level: utilization, outline, channels and keep-out, SLVT share, clock skew and insertion delay, clock-tree slew at every corner and mode, flat timing with per-bank read slack, scan flush, four-state reset |

A stage reruns when the content of its inputs changes. `signoff/pending` lists
what is not met yet, with its figure.

## Documents

- `doc/plan.rst`: the design plan, with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and the behaviour seen at them
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/design_review.rst`: review findings and the test or run that answers each
- `runs/`: the table of runs, a record of each run that decided something, and the sign-off excerpts
