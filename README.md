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

The routed design of run R2 (commit `57be9b2` with the flow of `a6e36b9`),
drawn by `make image-final` from `6_final.odb` with the supply straps hidden.
The SRAMs are the pale green blocks, the notch is the dark corner at the top
right, and the channelizer pins are the green mark on the west edge.

## Targets and results

Figures come from the runs named in the last column, whose commits are in
[runs/README.rst](runs/README.rst). The current figures are from run R2: the
pipelined RTL of `57be9b2` with the flow of `a6e36b9`, taken through global
routing, with a pre-route sign-off of the logic and function groups on its
globally routed database (`signoff run --only gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid`).
Nothing is signed off yet. Detailed routing, the GDS and the full
`signoff run` on them are the work in progress (see below).

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Burst pairs | at most 841 cycles each | 776 cycles | met | bench `workload`, C3 |
| Latency, last sample to last soft value | at most 2,000 cycles | 1,786 cycles (worst burst) | met | bench `workload`, C3 |
| Bench runs on RTL | all pass | 10 of 10 | met | sign-off `bench`, C3 |
| Bench on the synthesized and the globally routed netlist | all pass, four starts each | 20 of 20 items | met | sign-off `gatesim`, R2 |
| Coverage | 90% of lines and branches | 99.3% lines, 98.3% branches | met | sign-off `coverage`, C3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20, two survivors listed below | met | sign-off `mutants`, C3 |
| Equivalence, netlist to synthesis | proved | 6 of 6 items | met | sign-off `equiv`, R2 |
| Netlist to RTL | proved | 362 registers differ, in the traceback's recoded state machine | open | sign-off `rtl`, R2 |
| Crossings and structure | listed schemes, no latch or loop | pass | met | sign-off `crossings`, `structure`, R2 |
| Cells | about 33,000 planned, ceiling 66,000 with 1.5 allowed | 142,547 logic cells | open | sign-off `size`, R2 |
| Starting utilization over the L | 53% | 53.0% | met | R2 floorplan |
| Setup after placement, func, slow corner, ideal clocks | met | WNS 0.00 ns | met | R2 |
| Setup after the clock tree, func, slow corner | met | WNS -1.47 ns on one endpoint, TNS -1.53 ns | open | R2 |
| Setup at global route, func, slow corner | met | WNS -1.89 ns, TNS -36.0 ns | open | R2 |
| Hold at global route, both corners | met | -2.59 ns (scan shift paths), 674 endpoints in shift | open | R2 |
| SRAM clock advance over their read registers | about 0.5 ns | 0.43 to 0.56 ns | met | R2 clock tree |
| Global-route overflow | none | none, 39% usage | met | R2 |
| Detailed route, GDS, full sign-off | SIGNOFF PASS | running | open | R2 |

## What is closed and open

Closed: the specification with its fixed-point arithmetic (doc/), the
bit-exact reference model with its committed cases, the full RTL of every
unit with all eight SRAMs, the self-checking bench (10 runs), coverage and
mutants in CI, the flow from synthesis to GDS as scripted stages (clock tree
with the SRAM clock advance, global and detailed routing with antenna repair
and fill, final database, GDS), the project's own checks (`make checks`:
scan shift simulation, four-state simulation, utilization, hold-buffer share,
each with a selftest that fails on a bad input) and the hand-off views
(`make views`: LEF with the L as `OVERLAP`, Liberty per corner, SPEF,
netlists, SDC, with an agreement check).

Open, each also in signoff/pending or the records of runs/:

- Size. 142,547 logic cells against a ceiling of 99,000 (1.5 times 66,000).
  The kit has no full-adder cell, and the 18 multipliers and 64 squarers
  dominate. The design was neither padded nor cut. The planned size needs
  correcting.
- The clock tree is about 5 ns deep at the slow corner. The trellis's clock
  gate drives its whole subtree from an X1 cell (2 ns on its own), nested
  synthesis gates add their own subtrees, and the tree builder balances the
  rest with chains of delay buffers. This leaves the trellis gate's enable
  with 2.9 ns (-1.47 ns), and it opens 2.6 ns of skew between sibling
  subtrees, which shows as hold misses on scan shift paths at global route.
  A buffered gate output and a shallower tree are the next flow change.
- The `rtl` check: synthesis re-encodes the traceback's phase register as a
  state machine, and the proof then finds 362 registers whose next states
  differ. Equivalence to the synthesized netlist and every bench run on both
  netlists pass. Synthesis without state-machine recoding is the next fix.
- Mutant survivors: `jdm_sram_256x64.sv` line 19 (the table memory's read
  enable during writes, which only changes a read register that nothing reads
  in those cycles) and `jdm_estimator.sv` line 475 (a load of the operand copy
  of multiplier (1,0) in the covariance pass, whose product is never taken
  in those cycles). The second is also a dead load in the RTL, which the
  next RTL change removes.
- The four-state check (`make check-xprop`) found `m_axis_tuser` and
  `m_axis_tlast` unknown after reset, and both now reset (`97e8620`). R2's
  netlist already has the fix.
- `make signoff` from a clean checkout has not been run or timed yet.
- RTL freeze is not declared, because the bench has not yet passed on the
  detailed-routed netlist.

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
| `make clock-tree`, `make route-global`, `make route`, `make final` | the later stages, each saving its database; `final` also writes the GDS |
| `make signoff` | the whole flow, `signoff run` on the result, and the own checks |
| `make checks`, `make checks-selftest` | scan shift, four-state, utilization and hold-buffer checks, and their selftests |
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
