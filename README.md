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

![Routed tile: stream partition, four lanes, the top's cells in the top region and channels, the router's notch at the northeast](runs/tile-fourth.png)

The picture shows the routed tile of run `fourth-pass`, drawn from its final
database by `flow/picture.py`: partitions outlined and labeled, the top's
standard cells as a density map, routing left out.

## Targets and results

The table gives each target of the specification against the latest
measurement and the run that made it. The lane's figures come from the
fourth pass (record `fourth-pass`: flow of commit `92043a3`, lane built
from its floorplan with the M6 rail pair and the 60 ps clock slew step),
the stream's from the third pass (record `third-pass`: flow of `1eeae37`
to `5896970`), both from the RTL frozen at `263b195` and recorded by their
sign-off runs in `runs/signoff.csv` (commits `21974a4` and `611c20f`).
The tile's come from the fourth pass too: built from synthesis on those
partitions' final views and GDS with the flow of `91689bb` (its tree stage
repairs hold twice), and judged by its sign-off run, which recorded its
figures in `runs/signoff.csv` without a pass.

| Target | Limit | Measured | Source |
|---|---|---|---|
| KV throughput, sustained workload | at least 15.5 B/cycle | 15.585 | bench run `workload`, sign-off at every level |
| KV throughput, L = 64 | printed only | 14.72 | bench run `short64` |
| Key-to-value lag at a lane | at most 14 cycles | 14 exactly in an unbroken stream | stream unit bench in CI |
| Setup at SS, 1.000 ns | 0 | lane +9.5 ps; stream +20.6 ps; tile -2.6 ps on 3 endpoints (`res_ready` to `res_data`) | sign-off, `fourth-pass` (lane, tile), `third-pass` (stream) |
| Hold at FF | 0 | lane +4.8 ps; stream +4.8 ps; tile +4.7 ps | same |
| Flat timing, both levels | met | hold met (+4.7 ps); setup -15.2 ps on 6 endpoints (`scan_in` into lanes 1, 3 and 0, and the tile's `res_ready` paths) | `scripts/flat_timing.sh` |
| Port budgets (kv 400, cmd 450, req 400, res 500 ps) | as locked | missed by 2.6 ps at `res_ready` (3 endpoints); the others met | tile sign-off |
| Slew, capacitance | Liberty and SDC limits | met at the lane and the stream; tile met | sign-off |
| Clock slew at TT | 60 ps | lane 59.4 ps; stream 53.1 ps; tile 33.8 ps | same |
| Port skew | 50 ps | lane 37.8 ps; stream 39.1 ps; tile 40.9 ps | same |
| Static IR drop | 0.5 % per partition, 2.5 % top | lane 0.34 % VDD, 0.38 % VSS; stream 0.29 % VDD, 0.31 % VSS; tile 2.42 % VDD, 1.54 % VSS (with the lane 2.76 % and 1.92 %, within 3 %) | same |
| DRC, LVS, routing rules | clean | lane and stream clean; tile LVS and routing clean, DRC clean on the 198 of its 986 windows that sign-off draws | same |
| Die area | locked outline | lane 9,607.4, stream 30,536.4, tile 95,369 um2 | same |
| Starting utilization | 54 % lanes, 52 % stream | lane 54.2 %, stream 53.3 % (outline locked) | `scripts/check_targets.py` |
| Top channels | at most 12 um | 8.64 um | same |
| SLVT share | at most 28 % | 0 % at every level | same |
| Scan | 12 chains flushed | 35,790 of 35,790 scan flops on 12 chains | `scripts/scan_flush.sh tile final` |
| Four-state reset check | no unknown control output | passed on the final netlists (1,447 cycles) | `scripts/xcheck.sh final` |
| Coverage, every level | 90 % of lines and branches | lane 100 / 100 %, stream 99.5 / 99.5 %, tile 99.6 / 99.6 % | CI |
| Mutants | 26 of 30, 14 of 20 | passed at the lane and the stream; tile passed | sign-off |

Sign-off verdicts of this build:

| Configuration | Verdict | Setup / hold | Record |
|---|---|---|---|
| `attn_lane` | **SIGNOFF PASS**, 28 checks | +9.5 / +4.8 ps | `fourth-pass` |
| `attn_stream` | **SIGNOFF PASS**, 27 checks | +20.6 / +4.8 ps | `third-pass` |
| `attn_tile` | SIGNOFF FAIL on slack, 28 checks passed (DRC, LVS, IR, clocks, levels, mutants among them) | -2.6 / +4.7 ps | `fourth-pass` |
| `attn_lane_eco` | SIGNOFF FAIL on slack, 28 checks passed (frozen, equivalence, bench, DRC among them) | -21.6 / +5.6 ps | `fourth-pass` |
| `attn_tile_eco` | not run on this build |  | `fourth-pass` |

Cells as placed, standard cells only: 33,958 in a lane and 42,188 in the
stream (sign-off's `placed_cells`), 18,711 in the top, 196,731 in the
tile, against the requirements' estimate of about 116,000. Synthesis gives
30,658, 34,418 and 12,951 (170,001 in the tile). The lane width is
`LANE_W` = 8 dims a cycle, which the 16 bytes a cycle of KV ingress sets:
each lane takes one 8-byte key slice a cycle. Scan replacement, hold
buffers (most at the SRAMs' 50 ps hold), the trees and repair add the rest.

`runs/signoff-summary.txt` (written by `scripts/signoff_summary.py` from the
runs in `build/signoff`) gives each level's verdict and the own checks.

## Status

The lane (fourth pass) and the stream (third pass) are **signed off**
(SIGNOFF PASS, recorded in `runs/signoff.csv`). The tile is **not signed
off**: its sign-off run on those partitions misses setup by 2.6 ps on three
`res_ready` paths; its 28 other checks pass, DRC, LVS, IR drop, clocks and
levels among them. The ECO'd lane fails its sign-off on setup (-21.6 ps at
the window mask), and the ECO'd tile was not judged on this
build. Each miss stands in `signoff/pending` with its figure and cause.
Release 1.0 has not been made. CI (`.ci/run`, 16 checks) passed at
`91689bb`, the last commit that changed the flow; the commits after it
change records and documents only.

The RTL is frozen at commit `263b195`. Later RTL changes need a reason from
a sign-off report, a review finding or a failing test; the one since
(`7ed2de1`) makes the assertions wait for reset and leaves the logic
unchanged. The die outline is locked with it (specification, section 7).

Closed: the specification, interface and review table; the reference model
and its cases; the RTL of every level; the tile testbench, coverage at every
level and mutants; constraints for `func` and `shift`; scan (12 chains);
clock trees on one insertion delay; the repair stage on the routed database
(`make repair-LEVEL`); the lane's and the stream's sign-off (SIGNOFF PASS
on the fourth and third passes); the sliding-window change as an RTL patch
with its model, cases, bench runs and design review (`eco/`, specification
section 8).

Open:

- Tile (fourth pass): setup -2.6 ps at SS on 3 of 13,161 endpoints,
  `res_ready` to `res_data[22]_reg` and two more: the res_data registers
  are clocked 96 ps before the register at mean arrival to which the
  `res_ready` budget refers, and `res_ready`'s fan-out buffers fill the
  rest; the repair stage's threshold-voltage swaps cannot add the cells
  this needs (`signoff/pending`). Its other checks pass: DRC, LVS, IR drop
  (2.42 % on VDD), clock slew (33.8 ps), port skew (40.9 ps), levels.
- Flat timing (fourth pass): setup -15.2 ps on `scan_in[3]` into lane 1's
  first scan flop, -0.7 and -0.5 ps on `scan_in[7]` and `scan_in[1]`, and
  the tile's three `res_ready` paths; hold meets (+4.7 ps).
- ECO'd lane: SIGNOFF FAIL on slack, setup -21.6 ps from the window mask's
  new register (`chain_inside_reg`, a `DFFHQNx1`) and inverter through the
  stage 12 logic on 6 endpoints, and -0.6 ps at `scan_out[1]`; the ECO
  stage's repair sized one cell (+3.9 ps estimated) but its reroute of every
  signal net (2 h 25 min) was stopped, and the lane was judged without it.
  The ECO touches 320 of 33,962 instances (limit 1,018.9) with pins, pin
  order, outline and SDC unchanged. The stage needs to size the mask's
  drivers before placement and to reroute only the nets that a repair
  changes.
- ECO'd tile: not judged on this build (`make eco-tile` and its sign-off
  were not run). `make handoff` ran for the lane and the tile only: the
  stream's views were written in the third pass's build folder, which the
  hand-off's own check refuses.
- The stream's starting utilization (53.3 % against 52 %), which the locked
  outline fixes (`scripts/check_targets.py` fails on it).
- No clean `make signoff` has yet run from an empty build: the stream's
  detailed route alone takes 3 h 15 min at 10 threads and the lane's 1 h
  35 min at 12, so the whole run with the ECO'd levels does not fit in one
  working session; the figures above come from levels built stage by stage
  in `make signoff`'s order (records `third-pass`, `fourth-pass`).
- Release 1.0 and its tag, which need that clean run and SIGNOFF PASS at
  every configuration; `signoff run --release` has not been run.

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
| `make repair-LEVEL`        | the repair stage on a routed level (threshold-voltage swaps on the sign-off parasitics) |
| `make signoff`             | every level to GDS, its repair and views, the ECO'd lane and tile, `signoff run --record` on all five configurations as soon as the levels each reads are built, and the own checks, summarized in `build/signoff/summary.txt`; the partitions are built side by side at 5 (lane) and 10 (stream) threads, the tile at 8 |
| `make handoff`             | GDS, LEF, Liberty, netlist, SPEF, SDC and partition budgets of every level, frozen and ECO'd, under `build/handoff` |
| `make eco-lane eco-tile`   | the sliding-window ECO on the routed lane, and the tile with four ECO'd lanes |
| `make eco-source eco-test-lane eco-test-tile` | the sliding-window RTL patch applied to a copy of the sources, and its bench runs |

`build/` holds every generated file and is not committed. The documents are
in `doc/`: the specification with its floorplan and clocking, the interface,
the floorplan plan and the design review table. Runs that decided something
are recorded in `runs/`.
