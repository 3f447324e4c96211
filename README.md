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

**Status.** The partition `dpr_pipe` is signed off: its whole sign-off run gives
SIGNOFF PASS (layout of run p06, sources of commit 4ebc922). The subsystem
`chixoy_dpr` is **not signed off**: its whole run on layout t08 (commit
8ad3865) fails setup by 9.2 ps on the PHV inputs, static IR drop (16.9% on
VDD against 2.0%, since the top's grid does not yet carry the partitions'
current), LVS's well-tap rule in the west channel, and gate-level simulation of
one bench run (fixed in the bench since); flat timing of both levels misses by 0.4 ps. These items stand in
`signoff/pending` with their figures, and `runs/chixoy_dpr/` records the
causes and the fixes made since. The requirements' rate for alternating
16-node tenants cannot be met by four single-port graph memories and is
recorded at 250 PHVs per 1,000 cycles. Figures below are from the runs named,
at commit 11ddcea or earlier as each row says.

## Targets and results

The figures come from the runs named in the last column; `runs/runs.csv` lists
every run with its commit and command.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 709 ps, slack >= 0 | partition +38.9 ps; top -9.2 ps (260 endpoints, PHV inputs) | sign-off p06; sign-off t08 |
| Hold at SS and FF | slack >= 0 | partition +12.2 ps; top +9.5 ps | sign-off p06; t08 |
| Flat timing, both levels, four placements | slack >= 0 | func SS -0.38 ps setup, +28.8 ps hold; func FF, shift SS and FF met | `make flat_timing`, t08 |
| Read slack per bank, flat, SS | >= 0 | 347.0 ps (sideband bank) to 405.5 ps, equal in all four placements | `make flat_timing`, t08 |
| AXI4-Lite clock | 705 MHz, derived from clk | generated clock at the `axi_clk` port; paths met | sign-off t08 |
| Scan shift | 100 MHz | met, +496 ps flat at SS | t08 |
| Port budgets N / S / W | 320 / 250 / 700 ps | constraints as specified (sdc check passes); slack as above | sign-off t08 |
| Outline | near square, 0.9 to 1.1 | 371.5 x 408.2 um, 1.10 height over width | `make outline`, t08 |
| Channels | at most 12 um, plain | 10.8 um, repeaters only | `make channels`, t08 |
| Monitor keep-out | 20 x 20 um, 12 um east of the axis | clear of cells and M1-M7 wires | `make channels`, t08 |
| Partition start utilization | 56% | 55.8% | p06 |
| Routing layers | partition M1-M6, top M1-M7 | as specified | sign-off p06, t08 |
| Static IR drop per rail | 1.0% partition + 2.0% top | partition 0.60% / 0.52%; top 16.9% / 13.8% | sign-off p06; t08 |
| SLVT share | at most 28% per level | partition 6.9%; top 12.1% | `make slvt_share`, p06, t08 |
| Clock skew, insertion, SS | 30 ps, 350 ps (plan) | partition 15.6 / 232 ps; top 44.4 / 493 ps | `make clock_tree`, p06, t08 |
| Clock-tree slew, every corner and mode | 60 ps | partition 48.7 ps at SS; top met | `make clock_slew`, p06, t08 |
| Rate, rate workload | 500 PHVs per 1,000 cycles | partition 500.3; top 500 | benches, sign-off p06, t08 |
| Rate, alternating 16-node tenants | 500 (conflict with requirement 2) | 250, not met | partition bench |
| Read latency, issue to staging | 6 cycles, equal for every bank | 6, spread 0 | partition bench |
| Size | about 315,000 cells and 84 SRAMs placed | 355,238 cells (4 x 68,539 + 81,082), 84 SRAMs | p06, t08 |
| Mutants | 26 of 30, 14 of 20 | partition 30 / 20; top 28 / 20 | sign-off p06, t08 |

## Open items

- Top setup at SS: -9.2 ps on the north inputs, where hold repair put its delay after the pin station's load multiplexer (run t08).
- Top static IR drop: the M7 to M9 grid over the partitions must be rebuilt for their 232.5 mW each (run t08, t12).
- Top LVS wells: 32 n-wells of the west channel reached no tap in t08; the flow now fills every row (commit 5c9c794), not yet rerun through sign-off.
- Top gate-level simulation failed on `test=mixed` in the whole run of t08, since the bench checked `ECC_CORRECTED` over graph nodes it had never written; the bench now writes every node of each group it uses (commit f12afb0), and sign-off's gatesim group then passed 20 of 20 on t08's netlists, outside a whole run.
- Top clock tree: skew 44.4 ps and insertion 493 ps at SS against the plan's 30 and 350 ps, and the project's scan-chain trace at the top (`floorplan_targets`) does not follow the chains through the partitions.
- The false path through the partitions' scan inputs in functional mode (`constraints/chixoy_dpr.func.sdc`) rests on `scan_en` held at 0; no proof or bench assertion covers it yet.
- Partition budgets: the partition closed against 30% of the period at its ports; the budgets derived from the top's routes (`constraints/dpr_pipe.budget.tcl`) ask 443 ps outside on the PHV inputs, which the partition alone misses by 53 ps (trial p07).
- Two mutants of the top survive and no test at the ports can reach them (`runs/mutants.rst`).
- `make signoff` from a clean checkout was not run whole in this release; the sign-off runs above used the builds of the runs named.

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
