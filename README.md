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

LAYOUT_PICTURE

## Targets and results

TARGETS_TABLE

## Status

STATUS_TEXT

## Use

The project needs the installed `signoff` command (the sign-off tool that
judges every level), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and
Python 3 with NumPy and pytest.

| Command                    | What it does                                                |
|----------------------------|-------------------------------------------------------------|
| `make ci`                  | the checks of every landing (the test command)              |
| `tests/tb/run.sh`          | the tile testbench on the RTL, all twelve runs              |
| `make place`               | every level through global placement                        |
| `make check-floorplan`     | holds the placed levels to the floorplan and scan targets   |

`build/` holds every generated file and is not committed. The documents are
in `doc/`: the specification with its floorplan and clocking, the interface,
the floorplan plan and the design review table. Runs that decided something
are recorded in `runs/`.
