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

The routed design of run R6 (the RTL of `57be9b2` with the flow of
`3bf7f97`, built by `make signoff` in a clean clone), drawn by `make
image-final` from its final database with the supply straps hidden. The
SRAMs are the pale green blocks, the notch is the dark corner at the top
right, and the channelizer pins are the green mark on the west edge.

## Targets and results

Figures come from the runs named in the last column, whose commits are in
[runs/README.rst](runs/README.rst). The current figures are from run R6,
which is `make signoff` from a clean checkout of `3bf7f97`, and from the
`signoff run --record` within it (run F4, 1.6d of the command). Nothing is
signed off. Every miss stands in `signoff/pending`. The flow at the head of
main (`d5a7f44` and later) changes placement, clock tree and global route
and has been run through global route only (run Y).

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Burst pairs | at most 841 cycles each | 776 cycles | met | bench `workload`, F4 |
| Latency, last sample to last soft value | at most 2,000 cycles | 1,786 cycles (worst burst) | met | bench `workload`, F4 |
| Bench on RTL | all runs pass | 14 of 14 items | met | sign-off `bench`, F4 |
| Bench on the synthesized and the final netlist | all pass, four starts each | 20 of 20 items | met | sign-off `gatesim`, F4 |
| Coverage | 90% of lines and branches | 3 of 3 items | met | sign-off `coverage`, F4 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20, two survivors listed below | met | sign-off `mutants`, F4 |
| Equivalence, final netlist to synthesis | proved | 6 of 6 items | met | sign-off `equiv`, F4 |
| Final netlist to RTL | proved | 7 of 7 items, 55 of 39,691 points on random cycles | met | sign-off `rtl`, F4 |
| Crossings, structure | listed schemes, no latch or loop | pass | met | F4 |
| Cells | about 33,000 planned, 99,000 allowed | 142,820 | open | sign-off `size`, F4 |
| Starting utilization over the L | 53% | 52.96% | met | `make checks`, R6 |
| Setup, func, slow corner, extracted | met | WNS -1.45 ns, 482 endpoints (TNS -105.7 ns) | open | sign-off `slack`, F4 |
| Soft-value output budgets | 2.5 ns | met | met | sign-off `slack`, F4 |
| Hold, every mode and corner | met | -0.075 ns at slow (9 endpoints), -0.099 ns at fast (51) | open | sign-off `slack`, F4 |
| Minimum pulse width | met | met | met | sign-off `slack`, F4 |
| Core-net transition | 1.2 ns | 3.34 ns, 217 pins over | open | sign-off `electrical`, F4 |
| Port-register skew | 0.5 ns | met | met | sign-off `clocks`, F4 |
| Clock-pin slew | 150 ps | 1.16 ns on 27 pins | open | sign-off `clocks`, F4 |
| Hold buffers | under 8% of cell area (after ECO) | 3.29% | met | `make checks`, R6 |
| Static IR drop, fed at the TopMetal2 crossings | 3% per rail | 0.08% (0.98 mV), worst rail | met | sign-off `ir`, F4 |
| Routing, antennas, LVS, grid | clean | clean | met | sign-off `routing`, `antenna`, `lvs`, `grid`, F4 |
| DRC, main rules | clean | 133 NW.b1 markers along the mirrored decision bank in sign-off's copy of the layout | open (tool) | sign-off `drc`, F4; `check-wells`, R6 |
| Nothing of the block in the notch | empty | empty | met | `make check-floorplan`, R6 |
| SRAM clock advance over their read registers | about 0.5 ns | 0.43 to 0.56 ns | met | R6 clock tree |
| Global-route overflow | none | none | met | R6 |
| Detailed-route violations | none | 0 | met | R6 |
| `make signoff` from a clean checkout | runs to the end | runs to the end in 4 hours 59 minutes | met | R6 |

The RTL is frozen at `57be9b2` (see the specification's frozen revision).
The outline follows the synthesized area, and R4's floorplan replaced the one
first frozen (bounding core 2,999.52 x 1,999.62 um).

## What is closed and open

Closed: the specification with its fixed-point arithmetic (doc/), the
bit-exact reference model with its committed cases, the full RTL of every
unit with all eight SRAMs, the self-checking bench, coverage and mutants in
CI, and the flow from synthesis to GDS as scripted stages, with the repair
after routing in the route stage's own session. `make signoff` ran from a
clean checkout to the end in 4 hours 59 minutes (R6), through the sign-off
command (F4) and the project's own checks. Synthesis keeps the RTL's state
encoding, so the routed netlist is proved against the RTL. The RTL is
frozen. The project's own checks (`make checks`: scan shift, four-state
simulation, utilization, hold-buffer share, wells, each with a selftest that
fails on a bad input) and `make check-floorplan` pass on R6.

Open, each also in `signoff/pending` or the records of runs/:

- Setup. -1.45 ns on 482 endpoints in the trellis's path-metric adders
  (F4). R6's global router sent local nets and clock trunks there round
  congested rooms, up to 32 times their span, and repair after routing
  cannot take that back. The flow at the head of main adds
  routability-driven placement, a wider slot beside `u_decision1`, looser
  route adjustments and buffers at clock branch points. At global route
  that gave -0.22 ns instead of -1.18 ns (run Y), but it has not been
  routed in detail or signed off.
- Hold. -0.075 ns at slow (9 endpoints) and -0.099 ns at fast (51), on scan
  inputs (F4). The repair after routing may not break setup, so it left
  them. Not traced yet.
- Slews, loads and clock fanout. 217 pins over the 1.2 ns limit (worst
  3.34 ns), 5 loads over the limit, and 21 clock buffers at the roots of
  gated subtrees with 16 or 32 loads (F4). With buffers at clock branch
  points, no clock net is over a fanout of 8 at the tree (run Y).
- Clock-pin slew. 27 trellis registers see up to 1.16 ns at the typical
  corner (F4), not traced to their nets.
- Size. 142,820 cells against 99,000 allowed. The kit has no full-adder
  cell, and the 18 multipliers and 64 squarers dominate. The design was
  neither padded nor cut. The planned size needs correcting.
- DRC. Sign-off's DRC marks rule NW.b1 in its own copy of the layout, in
  which the SRAMs are black boxes: 133 markers along the lower edge of the
  mirrored `u_decision1` in F4 (132 in F3, one beside `u_burst_buf1` in F2, retried
  with version 1.6d of the command on R3b's GDS with the same marker). The
  kit's deck on the project's GDS with the real SRAM layouts finds none on
  R2, R3b, R4 or R6. The row starts with `tool:`, and `make check-wells` stands
  in. The kit's extra DRC rules are left out (`decks.extra_rules = false`),
  as a release of this size does, because they ran for over 40 minutes on
  this die without a result.
- Mutant survivors: `jdm_sram_256x64.sv` line 19 (the table memory's read
  enable during writes) and `jdm_estimator.sv` line 475 (a load of operand
  copy (1,0) in the covariance pass, whose product is never taken in those
  cycles). No test can observe either, and both stay listed.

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
| `make clock-tree`, `make route-global`, `make route`, `make final` | the later stages, each saving its database; `route` also runs the repair after routing in the same session, and `final` writes the GDS |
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
