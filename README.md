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

![Routed tile: stream partition, four lanes, the top's cells in the top region and channels, the router's notch at the northeast](runs/tile-fifth.png)

The picture shows the routed tile of run `fifth-pass`, drawn from its final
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
in `runs/signoff.csv` (lane `21974a4`, stream `611c20f`, the others in the
commit that lands this pass).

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

Sign-off verdicts of this build:

| Configuration | Verdict | Setup / hold | Record |
|---|---|---|---|
| `attn_lane` | **SIGNOFF PASS**, 28 checks | +9.5 / +4.8 ps | `fourth-pass` |
| `attn_stream` | **SIGNOFF PASS**, 27 checks | +20.6 / +4.8 ps | `third-pass` |
| `attn_tile` | **SIGNOFF PASS**, 29 checks | +21.1 / +4.7 ps | `fifth-pass` |
| `attn_lane_eco` | **SIGNOFF PASS**, 29 checks (frozen, equivalence, bench among them) | +12.0 / +4.3 ps | `fifth-pass` |
| `attn_tile_eco` | **SIGNOFF PASS**, 30 checks (frozen top, levels, LVS, DRC among them) | +21.1 / +4.7 ps | `fifth-pass` |

Cells as placed, standard cells only: 33,958 in a lane and 42,188 in the
stream (sign-off's `placed_cells`), 18,711 in the top, 196,731 in the
tile; 34,276 in the ECO'd lane and 198,003 in the ECO'd tile; against the requirements' estimate of about 116,000. Synthesis gives
30,658, 34,418 and 12,951 (170,001 in the tile). The lane width is
`LANE_W` = 8 dims a cycle, which the 16 bytes a cycle of KV ingress sets:
each lane takes one 8-byte key slice a cycle. Scan replacement, hold
buffers (most at the SRAMs' 50 ps hold), the trees and repair add the rest.

`runs/signoff-summary.txt` (written by `scripts/signoff_summary.py` from the
runs in `build/signoff`) gives each level's verdict and the own checks.

## Status

The lane (fourth pass), the stream (third pass), the tile, the ECO'd lane
and the ECO'd tile (fifth pass) are **signed off** (SIGNOFF PASS at all
five configurations, recorded in `runs/signoff.csv`); `signoff/pending` is
empty. Flat timing passes across the frozen tile and its
partitions (setup +0.5 ps, hold +4.7 ps) and across the ECO'd tile (+5.0,
+4.7 ps), as do the scan
flush, the four-state reset check and the lane's and tile's targets.
Release 1.0 has not been made: no clean `make signoff` has passed. CI
(`.ci/run`, 16 checks) passed at `27d758f` on the present machine, from a
fresh clone with an empty home folder; the commits after it change the
repair stage's `flow/eco_ports.tcl` (`abac5ab`), records and documents.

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
checks carry the constraints' on-chip variation; the sign-off of the lane,
the stream, the tile, the ECO'd lane and the ECO'd tile; flat timing of
both tiles; the hand-off views of every level, frozen and ECO'd (`make
handoff`); the sliding-window change as an
RTL patch with its model, cases, bench runs and design review (`eco/`,
specification section 8) and as a layout ECO that touches 318 of the
lane's 33,962 instances (limit 1,018.9) with pins, pin order, outline and
SDC unchanged.

Open:

- Flat timing leaves 0.5 ps on `scan_in[1]` into lane 0: the tile's
  sign-off reads that input 20 ps better, since a partition view's check is
  written for an ideal edge at its pin, while the top's buffer reaches the
  lane's pin with a 144 ps slew (record `fifth-pass`, section 6).
- The stream's starting utilization (53.3 % against 52 %), which the locked
  outline fixes (`scripts/check_targets.py` fails on it).
- The stream was signed off on the third pass with its clock slew step at
  75 ps; it was not rebuilt with the 60 ps step, and its views only were
  written again on this pass.
- No clean `make signoff` has yet passed. The figures above come from
  levels built stage by stage in `make signoff`'s order (records
  `third-pass`, `fourth-pass`, `fifth-pass`); the tile's own layout there
  is the fourth pass's, built on the views before their checks were
  derated. The first clean run (record `sixth-pass`, commit `27d758f`,
  resumed at `abac5ab` after a fix to the repair stage) took about four
  hours to the tile on the present machine and gave: the lane SIGNOFF PASS
  with the fourth pass's figures; the stream SIGNOFF FAIL on one input
  slew, `input1187/A` 0.3208 ns against 0.32 ns, a buffer 95 um from its
  pin `dr3_data[227]` (the stream now built with the 60 ps clock slew step);
  the tile's repair stage stopped on one M2 spacing violation left by the
  route of its moved scan-input buffers' nets; the ECO'd lane SIGNOFF
  PASS with the fifth pass's figures; both tiles' sign-off runs and the
  own checks not yet run on that build. A first fix of the stream's slew
  (every input buffer over 60 um from its pin moved to it) did not route
  to zero violations and was not kept.
- Release 1.0 and its tag, which need that clean run and SIGNOFF PASS at
  every configuration. `signoff run --release` was run at the lane only
  (fifth pass's build: SIGNOFF PASS, 29 checks).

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
