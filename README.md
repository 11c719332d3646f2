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

The routed design of run R3b (the RTL of `57be9b2` with the flow of
`631435a`), drawn by `make image-final` from `6_final.odb` with the supply
straps hidden. The SRAMs are the pale green blocks, the notch is the dark
corner at the top right, and the channelizer pins are the green mark on the
west edge.

## Targets and results

Figures come from the runs named in the last column, whose commits are in
[runs/README.rst](runs/README.rst). The current figures are from run R3b,
taken to a routed GDS without the repair after routing, and from the full
`signoff run --record` on it (run F2, verdict SIGNOFF FAIL only because the
`rtl` row in `signoff/pending` had nothing left to hold; it is removed).
Nothing is signed off. Every miss stands in `signoff/pending`.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Burst pairs | at most 841 cycles each | 776 cycles | met | bench `workload`, F2 |
| Latency, last sample to last soft value | at most 2,000 cycles | 1,786 cycles (worst burst) | met | bench `workload`, F2 |
| Bench on RTL | all runs pass | 14 of 14 items | met | sign-off `bench`, F2 |
| Bench on the synthesized and the final netlist | all pass, four starts each | 20 of 20 items | met | sign-off `gatesim`, F2 |
| Coverage | 90% of lines and branches | 3 of 3 items | met | sign-off `coverage`, F2 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20, two survivors listed below | met | sign-off `mutants`, F2 |
| Equivalence, final netlist to synthesis | proved | 6 of 6 items | met | sign-off `equiv`, F2 |
| Final netlist to RTL | proved | 7 of 7 items, 55 of 39,736 points on random cycles | met | sign-off `rtl`, F2 |
| Crossings, structure | listed schemes, no latch or loop | pass | met | F2 |
| Cells | about 33,000 planned, 99,000 allowed | 143,030 | open | sign-off `size`, F2 |
| Starting utilization over the L | 53% | 52.77% | met | `make checks`, R3b |
| Setup, func, slow corner, extracted | met | WNS -15.51 ns, 736 endpoints | open | sign-off `slack`, F2 |
| Hold, every mode and corner | met | -3.46 ns, 802 endpoints at slow | open | sign-off `slack`, F2 |
| Core-net transition | 1.2 ns | 9.62 ns, 747 pins over | open | sign-off `electrical`, F2 |
| Clock-pin slew, port-register skew | 150 ps, 0.5 ns | 2.67 ns, 3.09 ns | open | sign-off `clocks`, F2 |
| Hold buffers | under 8% of cell area (after ECO) | 1.56% | met | `make checks`, R3b |
| Static IR drop, fed at the TopMetal2 crossings | 3% per rail | pass | met | sign-off `ir`, F2 |
| Routing, antennas, LVS, grid | clean | clean | met | sign-off `routing`, `antenna`, `lvs`, `grid`, F2 |
| DRC, main rules | clean | one NW.b1 marker in sign-off's copy of the layout, none in the GDS | open (tool) | sign-off `drc`, F2; `check-wells`, R3b |
| Nothing of the block in the notch | empty | nothing but the die boundary in the GDS | met | `make views`, R3b |
| SRAM clock advance over their read registers | about 0.5 ns | 0.44 to 0.54 ns | met | R3b clock tree |
| Global-route overflow | none | none | met | R3b |
| Detailed-route violations | none | 0 | met | R3b |

The RTL is frozen at `57be9b2` (see the specification's frozen revision).

## What is closed and open

Closed: the specification with its fixed-point arithmetic (doc/), the
bit-exact reference model with its committed cases, the full RTL of every
unit with all eight SRAMs, the self-checking bench, coverage and mutants in
CI, and the flow from synthesis to GDS as scripted stages. Synthesis keeps
the RTL's state encoding, so the routed netlist is proved against the RTL.
The RTL is frozen. The project's own checks (`make checks`: scan shift,
four-state simulation, utilization, hold-buffer share, wells, each with a
selftest that fails on a bad input) pass on R3b's routed design.

Open, each also in `signoff/pending` or the records of runs/:

- Timing and electrical. R3b's GDS comes from the detailed route without a
  repair on extracted parasitics, so setup misses by 15.5 ns behind a few
  nets that routing detoured in the trellis, hold by 3.5 ns on scan inputs,
  and 747 pins break the slew limit. The repair stage (`make route-repair`)
  exists and repaired R3's routed design (setup -4.75 to -2.86 ns, hold met
  with 3,147 buffers), but its incremental global route then ran over an
  hour and was stopped. Routing the repaired nets faster is the next step.
- Clocks. The clock tree is 4.4 ns deep instead of 5.6, but the soft-value
  output registers sit 3 ns late behind their clock gate's subtree, which
  gives 3.09 ns of port-register skew, and routed clock nets that detour
  around the decision bank give clock-pin slews of 2.7 ns.
- Size. 143,030 cells against 99,000 allowed. The kit has no full-adder
  cell, and the 18 multipliers and 64 squarers dominate. The design was
  neither padded nor cut. The planned size needs correcting.
- DRC. Sign-off's DRC marks rule NW.b1 in its own copy of the SRAM layouts
  (one marker in F2, 132 in R2's GDS), while the kit's deck on the project's
  GDS finds none. The row starts with `tool:`, and `make check-wells` stands
  in. The kit's extra DRC rules are left out (`decks.extra_rules = false`),
  as a release of this size does, because they ran for over 40 minutes on
  this die without a result.
- Mutant survivors: `jdm_sram_256x64.sv` line 19 (the table memory's read
  enable during writes) and `jdm_estimator.sv` line 475 (a load of operand
  copy (1,0) in the covariance pass, whose product is never taken in those
  cycles). No test can observe either, and both stay listed.
- `make signoff` from a clean checkout has not been run or timed. F2 was run
  stage by stage in the work tree of the same commits.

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
