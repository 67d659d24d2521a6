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

![Routed tile: stream partition, four lanes, the top's cells in the top region and channels, the router's notch at the northeast](runs/tile-eighth.png)

The picture shows the routed tile of run `eighth-pass`, drawn from its final
database by `flow/picture.py`: partitions outlined and labeled, the top's
standard cells as a density map, routing left out.

## Targets and results

The table gives each target of the specification against the latest
measurement and the run that made it. The lane comes from the fourth pass
(record `fourth-pass`: flow of commit `92043a3`, built from its floorplan
with the M6 rail pair and the 60 ps clock slew step), the stream from the
third pass (record `third-pass`: flow of `1eeae37` to `5896970`), both from
the RTL frozen at `263b195`. The tile, the ECO'd lane and the ECO'd tile
come from the fifth pass (record `fifth-pass`): the partitions' timing
views written again with derated input checks (`5fe02af`), the fourth
pass's routed tile through the repair stage of `da64ca2` (SLVT swaps, far
input buffers moved to their pins), and the ECO'd lane made again by the
stage of `999bad3`. Each level's figures were recorded by its sign-off run
in `runs/signoff.csv` (lane `21974a4`, stream `611c20f`, the others in
`c1d8151`); that file now holds the clean build's records of the seventh
pass for the lane, the stream and the tile (section Status).

| Target | Limit | Measured | Source |
|---|---|---|---|
| KV throughput, sustained workload | at least 15.5 B/cycle | 15.585 | bench run `workload`, sign-off at every level |
| KV throughput, L = 64 | printed only | 14.72 | bench run `short64` |
| Key-to-value lag at a lane | at most 14 cycles | 14 exactly in an unbroken stream | stream unit bench in CI |
| Setup at SS, 1.000 ns | 0 | lane +9.5 ps; stream +20.6 ps; tile +21.1 ps; ECO'd lane +12.0 ps | sign-off, `fourth-pass` (lane), `third-pass` (stream), `fifth-pass` (tile, ECO'd lane) |
| Hold at FF | 0 | lane +4.8 ps; stream +4.8 ps; tile +4.7 ps; ECO'd lane +4.3 ps | same |
| Flat timing, both levels | met | frozen tile: setup +0.5 ps (`scan_in[1]` into lane 0), hold +4.7 ps; ECO'd tile: setup +5.0 ps, hold +4.7 ps | `scripts/flat_timing.sh`, `fifth-pass` |
| Port budgets (kv 400, cmd 450, req 400, res 500 ps) | as locked | met at every level | sign-off |
| Slew, capacitance | Liberty and SDC limits | met at every level | sign-off |
| Clock slew at TT | 60 ps | lane 59.4 ps; stream 53.1 ps; tile 33.8 ps; ECO'd lane 53.7 ps | same |
| Port skew | 50 ps | lane 37.8 ps; stream 39.1 ps; tile 40.9 ps; ECO'd lane 37.6 ps | same |
| Static IR drop | 0.5 % per partition, 2.5 % top | lane 0.34 % VDD, 0.38 % VSS; stream 0.29 % VDD, 0.31 % VSS; tile 2.42 % VDD (with the lane 2.76 %, within 3 %); ECO'd lane 0.38 % | same |
| DRC, LVS, routing rules | clean | clean at every level; the deck ran on the windows that sign-off draws (tile 198 of 986, ECO'd lane 36 of 112) | same |
| Die area | locked outline | lane 9,607.4, stream 30,536.4, tile 95,369 um2 | same |
| Starting utilization | 54 % lanes, 52 % stream | lane 54.2 %, stream 53.3 % (outline locked) | `scripts/check_targets.py` |
| Top channels | at most 12 um | 8.64 um | same |
| SLVT share | at most 28 % | lane and stream 0 %; tile 20 cells at the top (0.1 % of its own, 0.0 % with the partitions) | same |
| Scan | 12 chains flushed | 35,790 of 35,790 scan flops on 12 chains | `scripts/scan_flush.sh tile final` |
| Four-state reset check | no unknown control output | passed on the final netlists (1,447 cycles) | `scripts/xcheck.sh final` |
| Coverage, every level | 90 % of lines and branches | lane 100 / 100 %, stream 99.5 / 99.5 %, tile 99.6 / 99.6 % | CI |
| Mutants | 26 of 30, 14 of 20 | passed at the lane and the stream; tile passed | sign-off |

Sign-off verdicts of the stage-by-stage builds:

| Configuration | Verdict | Setup / hold | Record |
|---|---|---|---|
| `attn_lane` | **SIGNOFF PASS**, 28 checks | +9.5 / +4.8 ps | `fourth-pass` |
| `attn_stream` | **SIGNOFF PASS**, 27 checks | +20.6 / +4.8 ps | `third-pass` |
| `attn_tile` | **SIGNOFF PASS**, 29 checks | +21.1 / +4.7 ps | `fifth-pass` |
| `attn_lane_eco` | **SIGNOFF PASS**, 29 checks (frozen, equivalence, bench among them) | +12.0 / +4.3 ps | `fifth-pass` |
| `attn_tile_eco` | **SIGNOFF PASS**, 30 checks (frozen top, levels, LVS, DRC among them) | +21.1 / +4.7 ps | `fifth-pass` |

Cells as placed, standard cells only (run `eighth-pass`, sign-off's
`placed_cells`): 33,958 in a lane, 42,419 in the stream, 18,819 in the
top, 197,070 in the tile; 34,276 in the ECO'd lane and 198,342 in the
ECO'd tile; against the requirements' estimate of about 116,000. Synthesis gives
30,658, 34,418 and 12,951 (170,001 in the tile). The lane width is
`LANE_W` = 8 dims a cycle, which the 16 bytes a cycle of KV ingress sets:
each lane takes one 8-byte key slice a cycle. Scan replacement, hold
buffers (most at the SRAMs' 50 ps hold), the trees and repair add the rest.

`runs/signoff-summary.txt` (written by `scripts/signoff_summary.py` from the
runs in `build/signoff`) gives each level's verdict and the own checks.

## Status

The fourth clean build (record `ninth-pass`; figures in `runs/signoff.csv`
and `runs/signoff-summary.txt`) ran one uninterrupted `make signoff` from a
clone of commit `f75b552` into an empty build folder: SIGNOFF PASS at
`attn_lane` (28 checks, +9.5 / +4.8 ps), `attn_stream` (28, +16.5 / +5.6
ps) and `attn_lane_eco` (29, +12.0 / +4.3 ps); SIGNOFF FAIL at `attn_tile`
and `attn_tile_eco` on one check, port skew at SS (57.8 ps against 50 at
`u_result.out_status_reg`; setup +22.8 ps, hold +4.7 ps, every other check
passed). On that build flat timing passes for the frozen tile (+4.9 /
+1.8 ps) and the ECO'd tile (+8.8 / +1.8 ps), as do the four-state check
and the scan flush; the targets script misses only the stream's starting
utilization. `signoff run --release` passed at the lane and the stream
(29 checks each). Release 1.0 is not made. The repair stage's port skew
swaps (`260583d`) took the worst port register from 63.8 to 32.1 ps in a
trial on that build's tile, by the stage's own timing; sign-off has not
judged them yet.

The previous clean build (record `eighth-pass`; figures in `runs/signoff.csv`)
ran `make signoff` from a clone of commit `4303290` into an empty build
folder. Two things were run again on that build, not from a clean start:
the stream's sign-off, after its pending row, which nothing failed any
more, was removed (`e7ed422`); and the tile's repair stage, the ECO'd tile
and both tiles' sign-off runs, by the Makefile's own targets at `71585ff`,
after the first tile run failed on one slew (0.3205 ns against 0.32 at
SS) that the repair stage now mends with SLVT drivers.

| Configuration | Verdict | Setup / hold | What is open |
|---|---|---|---|
| `attn_lane` | **SIGNOFF PASS**, 28 checks | +9.5 / +4.8 ps | nothing |
| `attn_stream` | **SIGNOFF PASS**, 28 checks | +16.5 / +5.6 ps | nothing (worst slew 0.2875 ns at SS) |
| `attn_lane_eco` | **SIGNOFF PASS**, 29 checks | +12.0 / +4.3 ps | nothing |
| `attn_tile` | **SIGNOFF PASS**, 29 checks | +35.3 / +5.0 ps | nothing (clock slew 36.1 ps at TT, port skew 49.3 ps against 50) |
| `attn_tile_eco` | **SIGNOFF PASS**, 30 checks (frozen top, levels, LVS, DRC among them) | +35.3 / +5.0 ps | nothing |

Own checks on that build: the four-state check (1,447 cycles) and the scan
flush (12 chains) pass; the targets script passes at the lane and the tile
and misses the stream's starting utilization (53.3 % against 52 %, fixed
by the locked outline); flat timing of the frozen tile fails by 2.2 ps of
setup at the slow corner on one path, `scan_in[3]` into lane 1's scan
chain, where the top's BUFx2 input buffer drives 21.5 fF to the lane's pin
and the lane adds four hold buffers (record `eighth-pass`, section 2);
flat timing of the ECO'd tile passes (setup +2.1 ps, hold +2.8 ps).

`signoff run --release` was run on that build at the lane, the stream and
the ECO'd lane: SIGNOFF PASS at each (29, 29 and 30 checks). It was not
run at the two tiles.

`signoff/pending` is empty. CI (`.ci/run`, 16 checks) passed at `a33ddec`,
from a fresh clone with an empty home folder.

The RTL is frozen at commit `263b195`. Later RTL changes need a reason from
a sign-off report, a review finding or a failing test; the one since
(`7ed2de1`) makes the assertions wait for reset and leaves the logic
unchanged. The die outline is locked with it (specification, section 7).

Closed: the specification, interface and review table; the reference model
and its cases; the RTL of every level; the tile testbench, coverage at every
level and mutants; constraints for `func` and `shift`; scan (12 chains);
clock trees on one insertion delay; the repair stage on the routed database
(`make repair-LEVEL`: threshold-voltage swaps, SLVT at the tile, and far
input buffers moved to their pins); partition timing views whose input
checks carry the constraints' on-chip variation; on stage-by-stage
builds, the sign-off of the lane, the stream, the tile, the ECO'd lane and
the ECO'd tile and flat timing of both tiles; on a clean build (the
tiles' runs resumed after one repair-stage change), the sign-off of the
lane, the stream, the ECO'd lane and the tile; the hand-off views of every level, frozen and ECO'd (`make
handoff`); the sliding-window change as an
RTL patch with its model, cases, bench runs and design review (`eco/`,
specification section 8) and as a layout ECO that touches 318 of the
lane's 33,962 instances (limit 1,018.9) with pins, pin order, outline and
SDC unchanged.

Open:

- A clean `make signoff` that passes at all five configurations, and with
  it release 1.0, its `signoff run --release` runs and the tag. On the
  present machine the run takes about four hours (record `sixth-pass`,
  section 3).
- Port skew at the tiles: 57.8 ps against 50 on the ninth pass's clean
  build (`u_result.out_status_reg`); the repair stage's port skew swaps of
  `260583d` have not been judged by sign-off.
- The stream's starting utilization (53.3 % against 52 %), which the locked
  outline fixes (`scripts/check_targets.py` fails on it).
- The ECO'd lane's stage has no content key: every `make` runs its 63
  minutes again.
- The figures of the targets table come from levels built stage by stage
  (records `third-pass`, `fourth-pass`, `fifth-pass`); the tile's own layout
  there is the fourth pass's.

## Use

The project needs the installed `signoff` command (the sign-off tool that
judges every level), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and
Python 3 with NumPy and pytest.

| Command                    | What it does                                                |
|----------------------------|-------------------------------------------------------------|
| `scripts/ci.sh`            | the checks of every landing (the test command of CI)        |
| `tests/tb/run.sh`          | the tile testbench on the RTL, all twelve runs              |
| `make place`               | every level through global placement                        |
| `make check-floorplan`     | holds the placed levels to the floorplan and scan targets   |
| `make finish`              | every level to GDS; the tile reads the views of `make abstract-lane abstract-stream` |
| `make repair-LEVEL`        | the repair stage on a routed level (threshold-voltage swaps on the sign-off parasitics, then far input buffers moved to their pins where the level asks for it) |
| `make signoff`             | every level to GDS, its repair and views, the ECO'd lane and tile, `signoff run --record` on all five configurations as soon as the levels each reads are built, and the own checks, summarized in `build/signoff/summary.txt`; the partitions are built side by side at 4 (lane) and 11 (stream) threads, then the tile at 8 beside the ECO'd lane at 7 |
| `make handoff`             | GDS, LEF, Liberty, netlist, SPEF, SDC and partition budgets of every level, frozen and ECO'd, under `build/handoff` |
| `make eco-lane eco-tile`   | the sliding-window ECO on the routed lane, and the tile with four ECO'd lanes |
| `make eco-source eco-test-lane eco-test-tile` | the sliding-window RTL patch applied to a copy of the sources, and its bench runs |

`build/` holds every generated file and is not committed. The documents are
in `doc/`: the specification with its floorplan and clocking, the interface,
the floorplan plan and the design review table. Runs that decided something
are recorded in `runs/`.
