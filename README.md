# Chixoy-DPR

Chixoy-DPR is the egress deparser of one quarter of a data-center switch, built
in the ASAP7 kit for a 1.41 GHz core clock. The subsystem `chixoy_dpr` places
one hardened partition, `dpr_pipe`, four times around a spine. Each partition
serves one 400 Gb/s egress pipe: it stores packet header vectors (PHVs) from
the match-action pipeline, follows the tenant's emit graph, and sends the
chosen header bytes as 64-byte bursts over a credit-based link. The spine
carries the links between the die edge and the partitions and holds the
AXI4-Lite slave for graph writes, readback and tenant enables.

<img src="runs/pictures/chixoy_dpr.png" width="320" alt="Layout of chixoy_dpr">

STATUS_PARAGRAPH

## Targets and results

TARGETS_TABLE

## Using the repository

The tools are the ones installed on the machine (`tools/README.rst` lists them
and the step each one runs) and the sign-off command `signoff`, which the
project needs and does not contain. `build/` holds every result; it may be a
link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make ci THREADS=8` | The test command: sign-off's source checks of both levels, the flow of both levels through detailed routing, early sign-off, equivalence, and the floorplan and scan targets |
| `make views LEVEL=dpr_pipe` | The partition from RTL to GDS and its hand-off views |
| `make views LEVEL=chixoy_dpr` | The subsystem from RTL to GDS, on the partition's views |
| `make signoff` | Every level rebuilt from a clean checkout, then `signoff run` and the project's own checks for each |
| `make checks LEVEL=...` | The project's own checks of one level |

Stages rerun when the content of their inputs changes. `signoff/pending` lists
what is not met yet, with its figure.

## Documents

- `doc/plan.rst`: the design plan, with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and behaviour seen at the ports
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/design_review.rst`: review findings and the test or run that answers each
- `runs/`: the table of runs and a record of each run that decided something
