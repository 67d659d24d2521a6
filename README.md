# Mtwara-ATTN

Mtwara-ATTN is the grouped-query decode attention tile of an inference
accelerator: one KV head and its four query heads, one decoded token each,
on a query- and output-stationary schedule. Keys and values stream once from
HBM at 16 bytes a cycle as FP8 (E4M3) pages of 64 tokens with BF16 scales,
each score goes straight into a base-2 online softmax, and the tile returns
four BF16 output vectors of 128 dims with each head's max and sum. It is an
ASAP7 hard macro at 1.0 GHz: a top level `attn_tile` with four hardened head
lanes `attn_lane` (four 64x64 register-file macros each) and one hardened
stream partition `attn_stream` (eight 256x128 SRAMs).

![Routed tile: stream partition, four lanes, the top's cells in the top region and channels, the router's notch at the northeast](runs/tile-twelfth.png)

The picture shows the routed tile of run `twelfth-pass`, drawn from its
final database by `flow/picture.py`: partitions outlined and labeled, the
top's standard cells as a density map, routing left out.

## Status

The figures below come from run `twelfth-pass`: `make signoff` started
from a clone of commit `d76f01f` into an empty build folder on the present
machine (15 cores) at 08:32 UTC on 2026-12-24, stopped at 14:08 by the
end of a session during the tile's detailed route, and resumed at 17:37
by `make signoff` in a new clone of commit `0fc4203` on the same build
folder, which ended at 21:55 UTC; its last step, the summary, exits with an error because the stream misses its starting utilization target (below). The new clone's files were dated to the
first clone's time, as a clone made then would have been, so that make
kept the stages that had ended. Make redid every stage whose inputs were
newer than its results: the tile from synthesis on, since its partitions'
views were written again, the ECO'd lane's stage, and every sign-off run.
The commits from `d76f01f` to `0fc4203` change only `doc/`, `tests/`,
`scripts/ci.sh`, `.ci/run` and the README, which no flow stage reads; the
flow inputs of every level are those of `d76f01f`. The record gives how
the build was run, stopped and resumed. `runs/signoff.csv` holds the
sign-off runs' `--record` figures and `runs/signoff-summary.txt` the
build's summary.

| Configuration | `make signoff` verdict | Setup / hold |
|---|---|---|
| `attn_lane` | **SIGNOFF PASS**, 28 checks | +9.5 / +4.8 ps |
| `attn_stream` | **SIGNOFF PASS**, 28 checks | +16.5 / +5.6 ps |
| `attn_lane_eco` | **SIGNOFF PASS**, 29 checks (frozen, equivalence, ECO'd bench among them) | +12.0 / +4.3 ps |
| `attn_tile` | **SIGNOFF PASS**, 29 checks (levels among them) | +19.5 / +2.5 ps |
| `attn_tile_eco` | **SIGNOFF PASS**, 30 checks (frozen top, levels on the ECO'd lane, ECO'd bench among them) | +21.7 / +2.5 ps |

The project's own checks on the same build:

| Check | Result |
|---|---|
| Four-state reset check (`scripts/xcheck.sh final`) | pass: no unknown control output in 1,447 cycles after reset |
| Scan flush (`scripts/scan_flush.sh tile final`) | pass: 12 chains flushed |
| Flat timing, frozen tile (`scripts/flat_timing.sh`) | pass: setup +16.5 ps at SS, hold +2.5 ps at FF (inside the result buffer) |
| Flat timing, ECO'd tile | pass: setup +16.5 ps, hold +2.5 ps |
| Targets (`scripts/check_targets.py`), lane and tile | pass |
| Targets, stream | **miss**: starting utilization 53.3 % against 52 % (`signoff/pending`; see Open) |
| Clock report (`scripts/clock_report.sh`) | complete at every level and corner |

## Release 1.0

Release 1.0 is commit `0352e6b`; its figures come from run `tenth-pass`,
one `make signoff` of commit `84d4efc`, where all five configurations
passed sign-off and `signoff run --release`. Since then the top's port
handshakes are cleared one cycle earlier in a reset (`d76f01f`), which
changes the tile's layout; the lane, the stream and the ECO'd lane are
built from the same inputs as at `84d4efc` and give the same figures.

## Targets and results

Every figure below is from run `twelfth-pass` (the build of the Status
section), by sign-off unless the source says otherwise. The frozen and
the ECO'd designs stand side by side.

| Target | Limit | Lane | Stream | Tile | ECO'd lane | ECO'd tile | Source |
|---|---|---|---|---|---|---|---|
| KV throughput, sustained workload | at least 15.5 B/cycle | 15.585 | 15.585 | 15.585 | 15.585 | 15.585 | bench run `workload` |
| KV throughput, L = 64 | printed only | 14.72 | 14.72 | 14.72 | 14.72 | not in its bench | bench run `short64` |
| Setup at SS, 1.000 ns | 0 | +9.5 ps | +16.5 ps | +19.5 ps | +12.0 ps | +21.7 ps | sign-off `slack` |
| Hold at FF | 0 | +4.8 ps | +5.6 ps | +2.5 ps | +4.3 ps | +2.5 ps | same |
| Flat timing across both levels (setup / hold) | met | - | - | +16.5 / +2.5 ps | - | +16.5 / +2.5 ps | `scripts/flat_timing.sh` |
| Port budgets (kv 400, cmd 450, req 400, res 500 ps) | as locked | met | met | met | met | met | sign-off `slack` |
| Slew at SS | 0.32 ns | 0.270 ns | 0.288 ns | 0.283 ns | 0.290 ns | 0.283 ns | sign-off `electrical` |
| Clock slew at TT | 60 ps | 59.4 ps | 57.4 ps | 50.4 ps | 53.7 ps | 50.4 ps | sign-off `clocks` |
| Port skew at SS | 50 ps | 37.8 ps | 44.2 ps | 23.0 ps (15.4 at TT, 12.2 at FF) | 37.6 ps | 23.0 ps (15.4 at TT, 12.2 at FF) | same |
| Insertion delay at SS (mean clock arrival) | printed only (plan: 455 ps at each partition, floorplan plan section 7.1) | 456 ps | 432 ps | 712 ps (top registers) | 457 ps | 712 ps (top registers) | same |
| Static IR drop | 0.5 % a partition, 2.5 % the top, 3 % in all | 0.34 % VDD, 0.38 % VSS | 0.37 % VDD, 0.35 % VSS | 2.43 % VDD (u_stream), 1.54 % VSS | 0.34 % VDD, 0.38 % VSS | 2.43 % VDD (u_stream), 1.54 % VSS | sign-off `ir`; partition and top add to at most 2.80 % (VDD, stream and top) |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean | sign-off `drc`, `lvs`, `routing` |
| Die area | locked outline | 9,607.4 um2 | 30,536.4 um2 | 95,368.6 um2 | 9,607.4 um2 | 95,368.6 um2 | sign-off `goals` |
| Starting utilization | 54 % lanes, 52 % stream | 54.2 % | 53.3 % (miss) | - | - | - | `scripts/check_targets.py` |
| Top channels | at most 12 um | - | - | 8.64 um | - | - | same |
| SLVT share | at most 28 % | 0 % | 0 % | 54 cells at the top (0.3 % of its own, 0.0 % with the partitions) | - | - | same |
| Scan | 12 chains flushed | - | - | 35,790 of 35,790 flops on 12 chains | - | - | `scripts/scan_flush.sh` |
| Coverage, lines / branches | 90 % | 100 / 100 % | 99.5 / 99.5 % | 99.6 / 99.6 % | 100 / 100 % | 99.6 / 99.6 % | sign-off `coverage` |
| Mutants caught, all / control | 85 % / 70 % | 93.3 / 90 % | 93.3 / 85 % | 93.3 / 90 % | 93.3 / 95 % | 93.3 / 90 % | sign-off `mutants` |
| ECO touch | at most 3 % of the frozen lane's instances | - | - | - | 318 of 33,962 (limit 1,018.9); pins, pin order, outline, SDC unchanged | - | `scripts/eco_touch.py` in `make eco-lane` |

Cells as placed, standard cells only (sign-off's `placed_cells`): 33,958
in a lane, 42,419 in the stream, 19,042 in the top, 197,293 in the tile;
34,276 in the ECO'd lane and 198,565 in the ECO'd tile; against the
requirements' estimate of about 116,000. Synthesis gives 30,658, 34,418
and 12,950 (170,000 in the tile). The lane width is `LANE_W` = 8 dims a
cycle, which the 16 bytes a cycle of KV ingress sets: each lane takes one
8-byte key slice a cycle. Scan replacement, hold buffers (most at the
SRAMs' 50 ps hold), the trees and repair add the rest.

## Closed and open

Closed on this build: the sign-off of all five configurations (`make
signoff`), flat timing of both tiles, the four-state check, the scan flush
and the clock report; the reset of the top's port handshakes (`cmd_ready`,
`req_valid` and `res_valid` low from the first cycle of the registered
reset, tile bench run `reset_ports`); the specification, interface and
review table; the reference model and its cases; the RTL of every level
(frozen at commit `263b195`; later RTL changes: `7ed2de1` makes the
assertions wait for reset, `d76f01f` clears the port handshakes in reset,
each with its reason in its commit message); the tile testbench, coverage
at every level and mutants; constraints for `func` and `shift`; scan (12
chains); clock trees on one insertion delay; the repair stage on the
routed database; the sliding-window change as an RTL patch with its
model, cases, bench runs and design review (`eco/`, specification section
8) and as a layout ECO. CI (`.ci/run`, 17 checks) passed at `0fc4203`
from a fresh clone with an empty home folder and a bare `PATH` in 1,536 s.

Open, each also in `signoff/pending` where it is a miss of this build:

- The stream's starting utilization, 53.3 % against 52 % (the targets
  script fails on it; `signoff/pending` row `own:targets_stream`). The
  locked outline and the synthesized cell area set it. A synthesis with
  the xp5 and xp67 gates met it (51.8 %), but that stream failed sign-off
  on IR drop, clock slew and port skew (record `eleventh-pass`), and its
  fixes were never routed, so the stream is built as at release 1.0.
- The build was not one uninterrupted run: `make signoff` was stopped by
  the end of a session and resumed in a new clone (record `twelfth-pass`).
- `signoff run --release` and `make handoff` were not run on this build;
  their last runs are those of release 1.0 (record `tenth-pass`). The
  hand-off views have never been read back into another tool.
- Hold at FF at the tile is met by 2.5 ps, in sign-off and in flat timing
  alike, against 5.0 ps in release 1.0; the worst path lies inside the
  result buffer.
- Port skew at TT and FF is not a target of the repair stage, which works
  on the slow corner's timing.
- The sign-off command's bench runs at most twelve of the tile bench's
  runs; `reset_ports` is the thirteenth, run by CI and `tests/tb/run.sh`
  but not by sign-off's `bench` check.
- The ECO'd lane's stage has no content key: every `make` runs its stage
  again (about 60 to 120 minutes on the present machine).
- Six tables in the documents are malformed as reStructuredText (four in
  the interface, one in the design review, one in the specification: a
  cell wider than its column), so a renderer shows them as errors; their
  text is correct.

## Use

The project needs the installed `signoff` command (the sign-off tool that
judges every level), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and
Python 3 with NumPy and pytest.

| Command                    | What it does                                                |
|----------------------------|-------------------------------------------------------------|
| `scripts/ci.sh`            | the checks of every landing (the test command of CI)        |
| `tests/tb/run.sh`          | the tile testbench on the RTL, all thirteen runs            |
| `make place`               | every level through global placement                        |
| `make check-floorplan`     | holds the placed levels to the floorplan and scan targets   |
| `make finish`              | every level to GDS; the tile reads the views of `make abstract-lane abstract-stream` |
| `make repair-LEVEL`        | the repair stage on a routed level (threshold-voltage swaps on the sign-off parasitics, then far input buffers moved to their pins where the level asks for it, and at the tile clock buffers of late port registers swapped to SL) |
| `make signoff`             | every level to GDS, its repair and views, the ECO'd lane and tile, `signoff run --record` on all five configurations as soon as the levels each reads are built, and the own checks, summarized in `build/signoff/summary.txt`; the partitions are built side by side at 4 (lane) and 11 (stream) threads, then the tile at 8 beside the ECO'd lane at 7; about 4 h 35 min on 15 cores in record `tenth-pass`; on the present machine the partitions' detailed route alone took over 2 h (record `twelfth-pass`) |
| `make handoff`             | GDS, LEF, Liberty, netlist, SPEF, SDC and partition budgets of every level, frozen and ECO'd, under `build/handoff` |
| `make eco-lane eco-tile`   | the sliding-window ECO on the routed lane, and the tile with four ECO'd lanes |
| `make eco-source eco-test-lane eco-test-tile` | the sliding-window RTL patch applied to a copy of the sources, and its bench runs |

`build/` holds every generated file and is not committed. The documents are
in `doc/`: the specification with its floorplan and clocking, the interface,
the floorplan plan and the design review table. Runs that decided something
are recorded in `runs/`.
