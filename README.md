# Niwot-AGC

Niwot-AGC is the sub-channel gain control and beam router of a transparent
multibeam payload processor. Four ports of channelized uplink samples
(256 sub-channels each, 250 Msps on four serial lanes) are scaled sub-channel
by sub-channel, held to a planned level by a time-shared AGC engine with
saturation hold-off, counted into log-power histograms, and switched onto four
downlink beams. It is built in IHP SG13G2 at 140 MHz as four hardened port
partitions (`agc_port`, placed four times) and a top (`niwot_agc`), with 19
SRAM macros of the kit.

![Top level after placement: four partitions along the south edge, the shared engines and their macros in the strip to the north](runs/niwot_agc_place.png)

## Status

The RTL, the reference model, the testbench and the constraints are complete
at full size, and both levels are placed at the mission clock. Clock trees,
routing, GDS and the whole sign-off run are in progress. The design is not
signed off: `signoff run` has not yet given SIGNOFF PASS at either level, and
what fails stands in `signoff/pending` and `tb/pending` with its figure.

## Targets and results

Each figure names the run that made it; runs are described in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Beam throughput (`bench_beam_msps`) | at least 249.9 | 249.976 | bench workload, to be landed |
| Latency, elastic-buffer read to pin (`bench_latency_cycles`) | at most 10, equal on all ports | 8, equal | bench workload, to be landed |
| Partition placed timing, core_clk WNS at slow corner | within 5% of 7.142 ns (-0.36 ns) | +0.032 ns | R03, b72650d |
| Top placed timing, core_clk WNS at slow corner | within 5% (-0.36 ns) | -0.028 ns | R04, b72650d |
| Partition size | about 16,000 cells | 16,276 at synthesis with ties | R01, 02aafb6 |
| Top size | about 12,000 cells (plan) | 16,899 at synthesis | R01, dcba690 |
| Elastic-buffer depth | 16 to 24 words | 24 (23 loses a word) | R01 |

## Use

The tools are those of the build machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS signs a level off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`
and the flow platform from `$FLOW_HOME/platforms/ihp-sg13g2`.

The test command, which CI runs, is:

    make test

It runs the model's self-test, `signoff run --only lock,design,bench,mutants`
at both levels, the partition flow through global placement with its checks,
`signoff run --early` at both levels and the floorplan and scan target checks.

Other targets: `make agc_port niwot_agc` (flow through placement),
`make own-checks` (the project's checks beside sign-off), `make scan-sim`,
`make signoff` (every level from a clean checkout to GDS, then sign-off).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `port/` the partition, `top/` the top, `wrap/` SRAM, clock-gate, clock-mux and synchronizer wrappers |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and its self-test |
| `tests/` | generated test vectors (`cases/`, with their generator) and the scan shift simulation (`scan/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the pin order tables |
| `checks/` | the project's own checks beside sign-off |
| `designs/`, `signoff/` | sign-off configuration; `*.limits.toml` are the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
