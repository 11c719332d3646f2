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

![Routed design](doc/images/routed.png)

The routed design of run R2 (commit `57be9b2` with the flow of `e0fabd1`),
drawn by `make image-final` from `6_final.odb` with the supply straps hidden.
The SRAMs are the pale green blocks, the notch is the dark corner at the top
right, and the channelizer pins are the green mark on the west edge.

## Targets and results

Figures come from the runs named in the last column, whose commits are in
[runs/README.rst](runs/README.rst). The current figures are from run R2: the
pipelined RTL of `57be9b2` with the flow of `e0fabd1`, taken to a routed GDS,
and from the full `signoff run` on it (run F1). Nothing is signed off. F1's
DRC had not finished when this work landed, so the run gave no verdict, and
every miss stands in `signoff/pending`.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Burst pairs | at most 841 cycles each | 776 cycles | met | bench `workload`, F1 |
| Latency, last sample to last soft value | at most 2,000 cycles | 1,786 cycles (worst burst) | met | bench `workload`, F1 |
| Bench on RTL | all runs pass | 10 of 10 | met | sign-off `bench`, F1 |
| Bench on the synthesized and the final netlist | all pass, four starts each | 20 of 20 items | met | sign-off `gatesim`, F1 |
| Coverage | 90% of lines and branches | 99.3% lines, 98.3% branches | met | sign-off `coverage`, C3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20, two survivors listed below | met | sign-off `mutants`, C3, F1 |
| Equivalence, final netlist to synthesis | proved | 6 of 6 items | met | sign-off `equiv`, F1 |
| Final netlist to RTL | proved | 362 registers differ, in the traceback's recoded state machine | open | sign-off `rtl`, F1 |
| Crossings, structure | listed schemes, no latch or loop | pass | met | F1 |
| Cells | about 33,000 planned, 99,000 allowed | 142,547 logic cells | open | sign-off `size`, F1 |
| Starting utilization over the L | 53% | 52.95% | met | `make checks`, R2 |
| Setup, func, slow corner, extracted | met | WNS -2.94 ns, 301 endpoints | open | sign-off `slack`, F1 |
| Hold, every mode and corner | met | -3.30 ns on scan inputs | open | sign-off `slack`, F1 |
| Core-net transition | 1.2 ns | 5.03 ns, 983 pins over | open | sign-off `electrical`, F1 |
| Clock-pin slew, port-register skew | 150 ps, 0.5 ns | 2.34 ns, 0.93 ns | open | sign-off `clocks`, F1 |
| Hold buffers | under 8% of cell area (after ECO) | 1.34% | met | `make checks`, R2 |
| Static IR drop, fed at the TopMetal2 crossings | 3% per rail | 0.15% VDD, 0.12% VSS | met | sign-off `ir`, F1 |
| Routing, antennas, LVS | clean | clean | met | sign-off `routing`, `antenna`, `lvs`, F1 |
| DRC | clean | not finished in F1 | open | sign-off `drc`, F1 |
| Nothing of the block in the notch | empty | 0.24 um of well layers along the notch edge | open | `make views` check, R2 |
| SRAM clock advance over their read registers | about 0.5 ns | 0.43 to 0.56 ns | met | R2 clock tree |
| Global-route overflow | none | none, 39% usage | met | R2 |
| Detailed-route violations | none | 0 after nine iterations | met | R2 |

## What is closed and open

Closed: the specification with its fixed-point arithmetic (doc/), the
bit-exact reference model with its committed cases, the full RTL of every
unit with all eight SRAMs, the self-checking bench (10 runs), coverage and
mutants in CI, and the flow from synthesis to GDS as scripted stages: scan
chains stitched by placement, a clock tree with the SRAM clock advance,
setup and hold repair at both corners, global routing with no overflow,
antenna repair, fill, a detailed route with no violation, and the GDS. The
full `signoff run` has been run on it (F1). The project's own checks
(`make checks`: scan shift simulation, four-state simulation, utilization,
hold-buffer share, each with a selftest that fails on a bad input) pass on
the routed design, and `make views` writes the hand-off views (LEF with the
L as `OVERLAP`, Liberty per corner, SPEF, netlists, SDC) with an agreement
check.

Open, each also in `signoff/pending` or the records of runs/:

- Timing. Setup misses by 2.94 ns and hold by 3.30 ns after routing. The
  clock tree is about 5 ns deep at the slow corner: the trellis's clock gate
  drives its subtree from an X1 cell (2 ns on its own), the nested synthesis
  gates add subtrees of their own, and the tree builder balances the rest
  with chains of delay buffers. That leaves 2.6 ns of skew between sibling
  subtrees (the hold misses on scan inputs), 0.93 ns of skew at the port
  registers, and only 2.9 ns for the trellis gate's enable. Setup and slew
  misses sit behind nets that global-route parasitics underestimated, and no
  repair runs after detailed routing yet. The next pass buffers the gate
  outputs, builds a shallower tree, and adds a repair step on the routed
  database.
- Size. 142,547 logic cells against 99,000 allowed. The kit has no
  full-adder cell, and the 18 multipliers and 64 squarers dominate. The
  design was neither padded nor cut. The planned size needs correcting.
- The `rtl` check. Synthesis re-encodes the traceback's phase register as a
  state machine, and the proof then finds 362 registers whose next states
  differ. Equivalence to the synthesized netlist and every bench run on both
  netlists pass. Synthesis without state-machine recoding is the next fix.
- The notch. Standard cells in the last site column put 0.24 um of NWell and
  pSD across the notch's vertical edge in the GDS. Rows must stop one site
  short.
- Mutant survivors: `jdm_sram_256x64.sv` line 19 (the table memory's read
  enable during writes, which only changes a read register that nothing reads
  in those cycles) and `jdm_estimator.sv` line 475 (a load of the operand copy
  of multiplier (1,0) in the covariance pass, whose product is never taken
  in those cycles). The second is also a dead load in the RTL, which the
  next RTL change removes.
- RTL freeze is not declared. The bench passes on the routed netlist and
  coverage is met, but the runs call for two more RTL changes: the dead load
  above and an enable register for the trellis clock gate.
- DRC. The kit's deck, with its extra rules in parts, was still running on
  R2's GDS when this work landed, so there is no DRC result yet, and F1 did
  not finish or write `runs/signoff.csv`. The router's checker found no
  marker.
- `make signoff` from a clean checkout has not been run or timed yet. F1 was
  run stage by stage in a work tree of the same commits.

## Tools

The project needs these installed tools:

- `signoff`, the machine's sign-off command, which alone decides sign-off
- Yosys with `read_slang`, OpenROAD and OpenSTA, with the IHP SG13G2 kit in
  `$PDK_ROOT` and its OpenROAD platform in `$FLOW_HOME`
- Verilator 5 for the bench and the scan shift check, Icarus Verilog for the
  four-state check
- KLayout, with its Python module in `$PYTHON_EXE`, for the GDS
- Python 3 with NumPy and pytest for the reference model

## Use

The test command is `make ci`. It runs the model's tests, the bench, its
coverage and mutants through `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its constraint and floorplan checks, and `signoff run --early` on the placed
database. `.ci/run` installs what it needs and calls it.

| Command | Does |
|---|---|
| `make ci` | the CI checks above |
| `make synth` | flat synthesis to `build/flow/1_synth.v` |
| `make place` | floorplan, global and detailed placement, with timing reports |
| `make clock-tree`, `make route-global`, `make route`, `make route-repair`, `make final` | the later stages, each saving its database; `final` also writes the GDS |
| `make signoff` | the whole flow, `signoff run` on the result, and the own checks |
| `make checks`, `make checks-selftest` | scan shift, four-state, utilization, hold-buffer and well checks, and their selftests |
| `make views` | hand-off views into `build/flow/views` |
| `make image-final` | picture of the final layout |
| `make synth-units` | cell counts per unit at two and four states a cycle |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `python3 model/generate_cases.py` | regenerates the committed test cases |

`build/` is the only output folder. The flow uses four threads by default
(`THREADS`); the runs in runs/ name theirs.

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
