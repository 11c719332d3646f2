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

The routed design of run F8 (`make signoff` in a clean clone of `39f97b3`),
drawn by `make image-final` from its final database with the supply straps
hidden. The SRAMs are the pale green blocks, the notch is the dark corner at
the top right, and the channelizer pins are the green mark on the west edge.

## Targets and results

The figures are from run F8: `make signoff THREADS=12` from a clean clone of
`39f97b3`, with version 1.6d of the sign-off command. Its base verdict is
SIGNOFF FAIL: 24 checks passed, routing and LVS failed on one Metal5 short,
clocks failed only because its pending row had become stale (every clock item
passed), and slack and electrical are open. The after-ECO revision's verdict
is SIGNOFF FAIL as well, with 27 checks passed, clocks failed on its stale
pending row alone, and slack and electrical open. Nothing is signed off.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Burst pairs | at most 841 cycles each | 776 cycles | met | bench `workload`, F8 |
| Latency, last sample to last soft value | at most 2,000 cycles | 1,786 cycles (worst burst) | met | bench `workload`, F8 |
| Bench on RTL | all runs pass | 14 of 14 items | met | sign-off `bench`, F8 |
| Bench on the synthesized and the final netlist | all pass, four starts each | 20 of 20 items | met | sign-off `gatesim`, F8 |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.3% of branches | met | sign-off `coverage`, F8 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20, two survivors listed below | met | sign-off `mutants`, F8 |
| Equivalence, final netlist to synthesis | proved | 6 of 6 items | met | sign-off `equiv`, F8 |
| Final netlist to RTL | proved | 7 of 7 items, 0 differences in 64 random runs of 20,000 cycles | met | sign-off `rtl`, F8 |
| Crossings, structure | listed schemes, no latch or loop | pass | met | F8 |
| Cells | about 143,000 planned, 286,000 allowed | 142,815 | met | sign-off `size`, F8 |
| Starting utilization over the L | 53% | 52.96% | met | `make checks`, F8 |
| Setup, func, slow corner, extracted | met | WNS -1.908 ns, 98 endpoints (TNS -94.49 ns), worst through a delay cell of the route repair on an estimator operand net routed round `u_pinv1` | open | sign-off `slack`, F8 |
| Soft-value budgets and port-register skew | 2.5 ns; 0.5 ns | met (skew 0.410 ns) | met | sign-off `slack`, `clocks`, F8 |
| Hold, every mode and corner | met | -0.012 ns at fast on 2 endpoints in each mode (estimator operand to partial-product registers); slow and typical met | open | sign-off `slack`, F8 |
| Core-net transition and loads | 1.2 ns; Liberty loads | 2.18 ns, 30 pins over, 23 of them on four delay cells' nets; 2 loads over (336 and 308 fF against 300) | open | sign-off `electrical`, F8 |
| Die area | at most 6,040,000 um2 | 6,039,845 um2 | met | sign-off, F8 |
| Clock-pin slew | 150 ps | 80.3 ps | met | sign-off `clocks`, F8 |
| Hold buffers | under 8% of cell area (after ECO) | 0.82% (1,218 cells) in the base | met | `make checks`, F8 |
| Static IR drop, fed at the TopMetal2 crossings | 3% per rail | 0.17% (2.06 mV), worst rail | met | sign-off `ir`, F8 |
| Routing, antennas, LVS, grid | clean | one Metal5 short (VDD with `net36016` at a strap on the north edge of `u_pinv1`), in routing and LVS; antennas and grid clean | open | sign-off `routing`, `lvs`, `antenna`, `grid`, F8 |
| DRC, main rules | clean | clean | met | sign-off `drc`, F8 |
| Nothing of the block in the notch | empty | empty (final rows) | met | `make checks`, F8 |
| Global-route overflow | none | none | met | F8 |
| Detailed-route violations | none | 0 reported by the router, but the short above is a real one | open | F8 |
| `make signoff` from a clean checkout | runs to the end, status 0 | ran to the end in 5 hours 26 minutes (base built in 3 hours 35 minutes), every own check passed, status 2 on the two verdicts | open | F8 |

After-ECO revision, against its own figures (60 ps hold uncertainty, 0.8 ns
transition), from the same run:

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Setup, func, slow corner | met | WNS -2.228 ns, 82 endpoints (TNS -55.88 ns), worst through a delay cell that the script's design repair took as a buffer | open | sign-off `slack`, F8 |
| Hold at 60 ps, every mode and corner | met | -0.025 ns at fast on 2 endpoints in each mode | open | sign-off `slack`, F8 |
| Core-net transition and loads | 0.8 ns; Liberty loads | 2.50 ns, 94 pins over at slow; 1 load over (387.6 fF) | open | sign-off `electrical`, F8 |
| Clock-pin slew, port skew | 150 ps; 0.5 ns | 80.2 ps; 0.419 ns | met | sign-off `clocks`, F8 |
| Frozen SRAMs, flops, tree, pins, outline | unchanged | 6 of 6 items | met | sign-off `frozen`, F8 |
| Equivalence to the frozen RTL and the base netlist | proved | `rtl` 7 of 7, `equiv` 6 of 6 | met | sign-off, F8 |
| Added or resized, moved | at most 3%, 1% | 0.58% (880 added, 157 resized), none moved | met | `make check-eco-allowance`, F8 |
| Hold buffers | under 8% of cell area | 0.89% (1,327 cells) | met | `make check-eco-allowance`, F8 |
| DRC, LVS, routing, antennas, drop | clean; 3% | clean; 0.17% | met | sign-off, F8 |
| Views with read-back | built, read back | pass | met | `make views`, F8 |

The RTL is frozen at `57be9b2` (see the specification's frozen revision).
The outline is fixed at R4's (bounding core 2,999.52 x 1,999.62 um) and no
longer follows the synthesized area.

## What is closed and open

Closed: the specification with its fixed-point arithmetic (doc/), the
bit-exact reference model with its committed cases, the full RTL of every
unit with all eight SRAMs, the self-checking bench, coverage and mutants in
CI, and the flow from synthesis to GDS as scripted stages, with the repair
after routing in the route stage's own session. Synthesis keeps the RTL's
state encoding, so the routed netlist is proved against the RTL. The RTL is
frozen. The clock tree is closed in F8: no clock pin over 150 ps and the
port-register skew met, in both revisions. In F8 every own check passed
(`make checks`: scan shift through all eight chains, four-state simulation,
utilization, hold-buffer share, wells, each with a selftest that fails on a
bad input), and so did `make check-floorplan`, the ECO allowance check with
its selftest, and both revisions' views with their read-back.

Open, each also in `signoff/pending` or the records of runs/ (`k1` to `k6`
for each class of violation, `f7`, `m1_m3` and `f8` for the latest rounds):

- Setup. -1.908 ns on 98 endpoints in F8. Up to the route repair every stage
  improved on F7 (-0.68 ns before the repair, 0.00 ns after it in the flow's
  figures). The repair's hold pass then added about 600 delay cells, and a
  few of them sit on estimator operand nets whose registers stand south of
  `u_pinv1` and whose loads stand north of it. Those nets were timed on a
  straight-line estimate and then routed round the macro (1,390 um of wire
  for a span of 240 um behind a `dlygate4sd3_1`).
- Slews and loads. 30 pins over 1.2 ns and 2 loads over in F8, 23 of the
  pins on four such delay cells' nets, three on estimator leaf clock-buffer
  inputs and four SRAM data inputs against their own 0.595 ns.
- Hold. -0.012 ns at fast on 2 endpoints in each mode in F8.
- Routing and LVS. One Metal5 short in F8, a wrong-way jog of `net36016`
  across the VDD strap on the north edge of `u_pinv1`. It was made in the
  route repair's routing, which reported no violation, and DRC passes.
- The next step for the first three is a repair along the routed wires
  after the route repair's own incremental route. Why the router left the
  short uncounted is not yet known. Trial M5 (a second repair on F8's final
  database in a session of its own) read -2.48 ns after its route, through a
  delay cell that its design repair took as a buffer. Run again with the
  delay cells barred (M6), it took setup from -1.908 to -0.630 ns, hold to
  +0.010 ns and the pins over a limit from 32 to 4 in the flow's extracted
  figures. What is left is seven delay cells of F8's route repair in series
  on one operand-to-partial-product path.
- After-ECO revision. F8's ECO kept within its allowance and passed every
  check but slack and electrical. Its worst setup path runs through a delay
  cell that the script's design repair took as a buffer, because only
  `buf_1` and `buf_2` were barred there. The head bars the delay cells in
  that repair too. Its script on F8's base (trial E4) read SIGNOFF OPEN with
  setup -0.772 ns, hold -0.025 ns, 95 slew pins over 0.8 ns (worst 1.47 ns,
  on clock-tree nets that the ECO keeps) and no load over, within its
  allowance (0.59%, none moved). Its setup miss is the base's own.
- Release 1.0 is not done, since neither revision is signed off.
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
| `make signoff` | the whole flow, the after-ECO revision, `signoff run` on both configurations, the views of both revisions and the own checks; status 0 only when both verdicts are SIGNOFF PASS and every own check passes |
| `make checks`, `make checks-selftest` | scan shift, four-state, utilization, hold-buffer and well checks, and their selftests |
| `make views` | hand-off views of both revisions into `build/flow/views` and `build/flow/eco/views`, read back |
| `make eco`, `make signoff-eco`, `make check-eco-allowance` | the after-ECO revision, its sign-off and its allowance |
| `make image-final` | picture of the final layout |
| `make synth-units` | cell counts per unit at two and four states a cycle |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `python3 model/generate_cases.py` | regenerates the committed test cases |

The after-ECO configuration (`signoff/fruitane_jdm_eco.toml`) has limits of
its own, and its lock check notes that it includes no locked limits file. The
command refuses a configuration that sets a value already set by an included
file, so the after-ECO hold uncertainty and transition limit cannot be laid
over the locked limits. `scripts/eco_limits.py` writes them from the locked
file, changing only those two figures, and `make eco-limits` fails when the
copy no longer follows the locked file. A configuration with no row in
`signoff/pending` is run with `--release`.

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
