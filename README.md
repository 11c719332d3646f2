# Fruitane-JDM

Fruitane-JDM is the VAMOS uplink joint demodulator of a GSM base-station
receiver. It takes one burst of two co-channel users received on two
antennas, estimates both users' channels together by least squares, whitens
the residual interference with a pivot-floored Cholesky factor, runs one
16-state trellis over both users with per-survivor feedback of the last two
taps, and sends windowed soft values with a per-user SNR header to the
channel decoder. It serves 96 carriers per timeslot at 140 MHz in IHP SG13G2,
with eight single-port SRAMs, on an L-shaped block whose north-east notch
belongs to the chip.

![Placed design](doc/images/placed.png)

The placed design of run P4 (commit `de5041c`), one colour a unit: trellis
green, prewhitener yellow, estimator blue, ingest red, traceback violet,
output buffer orange, macros grey. The notch is the black corner at the top
right.

## Targets and results

Figures come from the runs named in the last column, whose commits are in
[runs/README.rst](runs/README.rst): P4 and S1 on `de5041c`, C1 on `f9ba5fd`.
Nothing is signed off yet, because the design has been taken through
detailed placement only. Hold is not repaired before the clock tree, and
stands at -0.61 ns in P4.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Burst pairs | at most 841 cycles each | 776 cycles | met | bench `workload` |
| Latency, last sample to last soft value | at most 2,000 cycles | 1,782 cycles (worst burst) | met | bench `workload` |
| Bench runs on RTL | all pass | 9 of 9 | met | sign-off `bench`, C1 |
| Mutants caught | 26 of 30, 14 of 20 in control | passed, 4 survivors listed below | met | sign-off `mutants` on HEAD |
| Early constraints check, both modes | pass | pass | met | sign-off `--early`, C1 |
| Setup WNS after placement, func, slow corner, ideal clocks | no worse than -0.36 ns | -0.004 ns, TNS -0.004 ns | met | P4 |
| Cells | about 33,000 planned, ceiling 66,000 | 138,351 at 4 states a cycle | open | S1 |
| Starting utilization over the L | 53% | 52.9% | met | P4 floorplan |
| Clock tree, routing, GDS, full sign-off | SIGNOFF PASS | not run | open | |

## What is closed and open

Closed: the specification with its fixed-point arithmetic (doc/), the
bit-exact reference model with its committed cases, the full RTL of every
unit with all eight SRAMs at full size, the self-checking bench (9 runs, all
passing, throughput and latency inside their bounds), mutants in CI, the
constraints of both modes passing the early sign-off, and the flow through
detailed placement on the L floorplan with every macro legal.

Open, each also in signoff/pending or the closing records of runs/:

- Size. The design synthesizes to about 138,000 logic cells at four states
  a cycle (109,000 at two), against about 33,000 planned and the ceiling of
  66,000. The kit has no full-adder cell, and the 18 multipliers of the
  estimator and prewhitener and the 64 squarers of the trellis dominate. The
  per-unit figures are in the specification. The design was neither padded
  nor cut. The planned size needs correcting.
- Clock tree, scan stitching by placement, routing, GDS, the full sign-off
  run, coverage, gate-level simulation, `make signoff` and the hand-off views
  are the next stage.
- Mutant survivors on the current RTL (sign-off `mutants`, passed with 26 or
  more of 30 caught): two in the trellis's residual clamp
  (`jdm_trellis_residual.sv` lines 64 and 67), one carry-save bit in a
  trellis lane (`jdm_trellis_lane.sv` line 216), and the read enable of the
  64-bit memory wrapper during writes (`jdm_sram_256x64.sv` line 19). Each
  needs a better test.
- The left half's end state, which the trellis writes to decision-bank word
  254, is checked by the traceback's own bench but hardly by the top-level
  bench, because survivors usually merge within the five training steps that
  follow the last data symbol.

## Tools

The project needs these installed tools:

- `signoff`, the machine's sign-off command, which alone decides sign-off
- Yosys with `read_slang`, OpenROAD and OpenSTA, with the IHP SG13G2 kit in
  `$PDK_ROOT` and its OpenROAD platform in `$FLOW_HOME`
- Verilator 5 for the bench
- Python 3 with NumPy and pytest for the reference model

## Use

The test command is `make ci`. It runs the model's tests, the bench and its
mutants through `signoff run --only lock,design,bench,mutants`, the flow
through global placement with its constraint and floorplan checks, and
`signoff run --early` on the placed database. `.ci/run` installs what it
needs and calls it.

| Command | Does |
|---|---|
| `make ci` | the CI checks above |
| `make synth` | flat synthesis to `build/flow/1_synth.v` |
| `make place` | floorplan, global and detailed placement, with timing reports |
| `make synth-units` | cell counts per unit at two and four states a cycle |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `python3 model/generate_cases.py` | regenerates the committed test cases |

`build/` is the only output folder. The flow uses four threads by default
(`THREADS`).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, review record, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench |
| `model/` | reference model, case generator and their tests |
| `tests/cases/` | generated test cases |
| `constraints/` | the SDC of both modes |
| `flow/`, `scripts/` | the Tcl flow and its checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records |
