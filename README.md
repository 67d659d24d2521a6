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

![Routed tile: stream partition, four lanes, the top's cells in the top region and channels, the router's notch at the northeast](runs/tile-tenth.png)

The picture shows the routed tile of run `tenth-pass`, drawn from its final
database by `flow/picture.py`: partitions outlined and labeled, the top's
standard cells as a density map, routing left out.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its figures come from one uninterrupted
`make signoff` (record `tenth-pass`) run from a clone of commit `84d4efc`
into an empty build folder, on the present machine (15 cores) from 12:35
to 17:10 UTC on 2026-12-23. The commits after `84d4efc` up to the tag
change only the records in `runs/`, the README and the documents in
`doc/`; the RTL, constraints, flow, scripts and sign-off configurations
are those of `84d4efc`. `runs/signoff.csv` holds that run's `--record`
figures and `runs/signoff-summary.txt` its summary.

| Configuration | `make signoff` verdict | `signoff run --release` | Setup / hold |
|---|---|---|---|
| `attn_lane` | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 29 checks | +9.5 / +4.8 ps |
| `attn_stream` | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 29 checks | +16.5 / +5.6 ps |
| `attn_lane_eco` | **SIGNOFF PASS**, 29 checks (frozen, equivalence, ECO'd bench among them) | **SIGNOFF PASS**, 30 checks | +12.0 / +4.3 ps |
| `attn_tile` | **SIGNOFF PASS**, 29 checks (levels among them) | **SIGNOFF PASS**, 30 checks | +21.2 / +5.0 ps |
| `attn_tile_eco` | **SIGNOFF PASS**, 30 checks (frozen top, levels on the ECO'd lane, ECO'd bench among them) | **SIGNOFF PASS**, 31 checks | +21.4 / +5.0 ps |

The `--release` runs ran on the same build with folders of their own and
were not recorded. The project's own checks on that build:

| Check | Result |
|---|---|
| Four-state reset check (`scripts/xcheck.sh final`) | pass: no unknown control output in 1,447 cycles after reset |
| Scan flush (`scripts/scan_flush.sh tile final`) | pass: 12 chains, 35,790 scan flops |
| Flat timing, frozen tile (`scripts/flat_timing.sh`) | pass: setup +5.9 ps at SS (`scan_in[1]` into lane 0), hold +5.0 ps at FF |
| Flat timing, ECO'd tile | pass: setup +9.8 ps, hold +5.0 ps |
| Targets (`scripts/check_targets.py`), lane and tile | pass |
| Targets, stream | **miss**: starting utilization 53.3 % against 52 % (see Open) |
| Clock report (`scripts/clock_report.sh`) | complete at every level and corner |

## Targets and results

Every figure below is from run `tenth-pass` (`make signoff` of commit
`84d4efc`), by sign-off unless the source says otherwise. The frozen and
the ECO'd designs stand side by side.

| Target | Limit | Lane | Stream | Tile | ECO'd lane | ECO'd tile | Source |
|---|---|---|---|---|---|---|---|
| KV throughput, sustained workload | at least 15.5 B/cycle | 15.585 | 15.585 | 15.585 | 15.585 | 15.585 | bench run `workload` |
| KV throughput, L = 64 | printed only | 14.72 | 14.72 | 14.72 | 14.72 | not in its bench | bench run `short64` |
| Setup at SS, 1.000 ns | 0 | +9.5 ps | +16.5 ps | +21.2 ps | +12.0 ps | +21.4 ps | sign-off `slack` |
| Hold at FF | 0 | +4.8 ps | +5.6 ps | +5.0 ps | +4.3 ps | +5.0 ps | same |
| Flat timing across both levels (setup / hold) | met | - | - | +5.9 / +5.0 ps | - | +9.8 / +5.0 ps | `scripts/flat_timing.sh` |
| Port budgets (kv 400, cmd 450, req 400, res 500 ps) | as locked | met | met | met | met | met | sign-off `slack` |
| Slew at SS | 0.32 ns | 0.270 ns | 0.288 ns | 0.279 ns | 0.290 ns | 0.279 ns | sign-off `electrical` |
| Clock slew at TT | 60 ps | 59.4 ps | 57.4 ps | 53.1 ps | 53.7 ps | 53.1 ps | sign-off `clocks` |
| Port skew at SS | 50 ps | 37.8 ps | 44.2 ps | 28.6 ps (36.0 at FF) | 37.6 ps | 28.6 ps (36.0 at FF) | same |
| Insertion delay at SS (mean clock arrival) | printed only (plan: 455 ps at each partition, floorplan plan section 7.1) | 456 ps | 432 ps | 707 ps (top registers) | 457 ps | 707 ps (top registers) | same |
| Static IR drop | 0.5 % a partition, 2.5 % the top, 3 % in all | 0.34 % VDD, 0.38 % VSS | 0.37 % VDD, 0.35 % VSS | 2.43 % VDD (u_stream), 1.54 % VSS | 0.34 % VDD, 0.38 % VSS | 2.43 % VDD (u_stream), 1.54 % VSS | sign-off `ir`; partition and top add to at most 2.80 % (VDD, stream and top) |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean | sign-off `drc`, `lvs`, `routing` |
| Die area | locked outline | 9,607.4 um2 | 30,536.4 um2 | 95,368.6 um2 | 9,607.4 um2 | 95,368.6 um2 | sign-off `goals` |
| Starting utilization | 54 % lanes, 52 % stream | 54.2 % | 53.3 % (miss) | - | - | - | `scripts/check_targets.py` |
| Top channels | at most 12 um | - | - | 8.64 um | - | - | same |
| SLVT share | at most 28 % | 0 % | 0 % | 52 cells at the top (0.3 % of its own, 0.0 % with the partitions) | - | - | same |
| Scan | 12 chains flushed | - | - | 35,790 of 35,790 flops on 12 chains | - | - | `scripts/scan_flush.sh` |
| Coverage, lines / branches | 90 % | 100 / 100 % | 99.5 / 99.5 % | 99.6 / 99.6 % | 100 / 100 % | 99.6 / 99.6 % | sign-off `coverage` |
| Mutants caught, all / control | 85 % / 70 % | 93.3 / 90 % | 93.3 / 85 % | 93.3 / 90 % | 93.3 / 95 % | 93.3 / 90 % | sign-off `mutants` |
| ECO touch | at most 3 % of the frozen lane's instances | - | - | - | 318 of 33,962 (limit 1,018.9); pins, pin order, outline, SDC unchanged | - | `scripts/eco_touch.py` in `make eco-lane` |

Cells as placed, standard cells only (sign-off's `placed_cells`): 33,958
in a lane, 42,419 in the stream, 19,031 in the top, 197,282 in the tile;
34,276 in the ECO'd lane and 198,554 in the ECO'd tile; against the
requirements' estimate of about 116,000. Synthesis gives 30,658, 34,418
and 12,951 (170,001 in the tile). The lane width is `LANE_W` = 8 dims a
cycle, which the 16 bytes a cycle of KV ingress sets: each lane takes one
8-byte key slice a cycle. Scan replacement, hold buffers (most at the
SRAMs' 50 ps hold), the trees and repair add the rest.

## Status

Closed on the release build: the sign-off of all five configurations
(`make signoff` and `signoff run --release`), flat timing of both tiles,
the four-state check, the scan flush and the clock report; the
specification, interface and review table; the reference model and its
cases; the RTL of every level (frozen at commit `263b195`; the one later
RTL change, `7ed2de1`, makes the assertions wait for reset and leaves the
logic unchanged); the tile testbench, coverage at every level and
mutants; constraints for `func` and `shift`; scan (12 chains); clock
trees on one insertion delay; the repair stage on the routed database
(`make repair-LEVEL`: threshold-voltage swaps, SLVT at the tile, far input
buffers moved to their pins, and at the tile the port skew swaps that took
the worst port register from 63.8 to 32.1 ps after the mean in its own
timing, 28.6 ps in sign-off's); the hand-off views of every level, frozen
and ECO'd (`make handoff`, run on the release build); the
sliding-window change as an RTL patch with its model, cases, bench runs and design review (`eco/`, specification
section 8) and as a layout ECO. `signoff/pending` is empty. CI
(`.ci/run`, 16 checks) passed at `8fb711d` from a fresh clone with an
empty home folder in 745 s.

Open:

- The stream's starting utilization (53.3 % against 52 %), which the
  locked outline and the frozen RTL fix; `scripts/check_targets.py` fails
  on it, and it is listed as a miss.
- The ECO'd lane's stage has no content key: every `make` runs its stage
  again (about 60 minutes).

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
| `make signoff`             | every level to GDS, its repair and views, the ECO'd lane and tile, `signoff run --record` on all five configurations as soon as the levels each reads are built, and the own checks, summarized in `build/signoff/summary.txt`; the partitions are built side by side at 4 (lane) and 11 (stream) threads, then the tile at 8 beside the ECO'd lane at 7; about 4 h 35 min on the present 15 cores (record `tenth-pass`) |
| `make handoff`             | GDS, LEF, Liberty, netlist, SPEF, SDC and partition budgets of every level, frozen and ECO'd, under `build/handoff` |
| `make eco-lane eco-tile`   | the sliding-window ECO on the routed lane, and the tile with four ECO'd lanes |
| `make eco-source eco-test-lane eco-test-tile` | the sliding-window RTL patch applied to a copy of the sources, and its bench runs |

`build/` holds every generated file and is not committed. The documents are
in `doc/`: the specification with its floorplan and clocking, the interface,
the floorplan plan and the design review table. Runs that decided something
are recorded in `runs/`.
