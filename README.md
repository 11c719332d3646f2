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

The routed design of run F9 (F8's placement, the tree and route stages of
`664e582`, the second repair and later stages of `a97fdb9`), drawn by `make image-final` from its final database with the supply straps
hidden. The SRAMs are the pale green blocks, the notch is the dark corner at
the top right, and the channelizer pins are the green mark on the west edge.

## Targets and results

The base figures are from run F9, at 12 threads with version 1.6d of the
sign-off command. F9 is not one clean `make signoff`. It took F8's
synthesis and placement (`39f97b3`, whose scripts up to placement are the
head's), ran the tree, global route and route stages of `664e582`, and then
`make signoff` at `a97fdb9` from the second repair on. Its base verdict is
SIGNOFF FAIL: 25 checks passed, and routing, LVS and electrical failed only
because their pending rows had become stale (nothing failed under them, and
the rows are now removed). Slack alone is open. F9's after-ECO revision was
not built, because the ECO script stopped (see below), so the after-ECO
table keeps F8's figures and trial E4's. Nothing is signed off, and the
last complete `make signoff` from a clean checkout is still F8.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Burst pairs | at most 841 cycles each | 776 cycles | met | bench `workload`, F8 |
| Latency, last sample to last soft value | at most 2,000 cycles | 1,786 cycles (worst burst) | met | bench `workload`, F8 |
| Bench on RTL | all runs pass | 14 of 14 items | met | sign-off `bench`, F9 |
| Bench on the synthesized and the final netlist | all pass, four starts each | 20 of 20 items | met | sign-off `gatesim`, F9 |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.3% of branches | met | sign-off `coverage`, F9 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20, two survivors listed below | met | sign-off `mutants`, F8 |
| Equivalence, final netlist to synthesis | proved | 6 of 6 items | met | sign-off `equiv`, F9 |
| Final netlist to RTL | proved | 7 of 7 items, 0 differences in 64 random runs of 20,000 cycles | met | sign-off `rtl`, F8 |
| Crossings, structure | listed schemes, no latch or loop | pass | met | F9 |
| Cells | about 143,000 planned, 286,000 allowed | 142,815 | met | sign-off `size`, F9 |
| Starting utilization over the L | 53% | 52.96% | met | `make checks`, F9 |
| Setup, func, slow corner, extracted | met | WNS -0.615 ns, 17 endpoints (TNS -3.25 ns), estimator operand registers to partial-product registers across `u_pinv1` | open | sign-off `slack`, F9 |
| Soft-value budgets and port-register skew | 2.5 ns; 0.5 ns | met (skew 0.413 ns) | met | sign-off `slack`, `clocks`, F9 |
| Hold, every mode and corner | met | -0.057 ns at fast on 3 endpoints in each mode (the same estimator paths); slow and typical met | open | sign-off `slack`, F9 |
| Core-net transition and loads | 1.2 ns; Liberty loads | none over | met | sign-off `electrical`, F9 |
| Die area | at most 6,040,000 um2 | 6,039,845 um2 | met | sign-off, F9 |
| Clock-pin slew | 150 ps | 116.9 ps | met | sign-off `clocks`, F9 |
| Hold buffers | under 8% of cell area (after ECO) | 0.87% (1,292 cells) in the base | met | `make checks`, F9 |
| Static IR drop, fed at the TopMetal2 crossings | 3% per rail | 0.17% (2.07 mV), worst rail | met | sign-off `ir`, F9 |
| Routing, antennas, LVS, grid | clean | clean | met | sign-off `routing`, `lvs`, `antenna`, `grid`, F9 |
| DRC, main rules | clean | clean | met | sign-off `drc`, F9 |
| Nothing of the block in the notch | empty | empty (final rows) | met | `make checks`, F9 |
| Global-route overflow | none | none | met | F9 |
| Detailed-route violations | none | none | met | F9 |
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
frozen. The clock tree is closed: no clock pin over 150 ps and the
port-register skew met, in F8's both revisions and in F9's base. In F9 the
base also meets every electrical limit and routes clean (no short), and
every own check passed (`make checks`: scan shift through all eight chains,
four-state simulation, utilization, hold-buffer share, wells, each with a
selftest that fails on a bad input), as did `make check-floorplan` and the
base views with their read-back. The ECO allowance check and the after-ECO
views last ran in F8, where they passed.

Open, each also in `signoff/pending` or the records of runs/ (`k1` to `k6`
for each class of violation, `f7`, `m1_m3`, `f8` and `f9` for the latest
rounds):

- Slack. F9 misses setup by 0.615 ns on 17 endpoints and hold by 0.057 ns
  at fast on 3 endpoints in each mode, all on the estimator's paths from
  its operand registers to its partial-product registers. The operand
  registers sit south of `u_pinv1` and the partial-product registers north
  of it. The paths need hold delay, because the capture side is clocked
  later, and their wires run round the macro. The route repair's hold pass
  still put delay cells on them, although it now keeps 0.2 ns of setup
  margin, since it times its own new nets on a placement estimate. Keeping
  these registers in one room, or the multiplier array on one side of the
  macro, is the next change, to be judged at global route.
- F9 closed the rest of the base. The tree stage now gives tree buffers
  beyond a macro a buffer on their own side, the routed repair puts a
  repeater on a clock net over its limit, and a second repair on the
  routed wires (`make route-second`) follows the route stage. Electrical,
  routing and LVS pass, and F8's Metal5 short is gone. Why the router
  made that short without counting it is not known.
- F9's ECO stopped at its first routed repair with EST-0104 ("inconsistent
  parasitics state"), after the repair had handled two nets. The second
  repair and trial M7 run the same procedure without it. The cause is not
  yet found, so F9 has no after-ECO figures and the ECO is open.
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
| `make clock-tree`, `make route-global`, `make route`, `make route-second`, `make final` | the later stages, each saving its database; `route` also runs the repair after routing in the same session, `route-second` repairs again on those wires extracted in a session of their own, and `final` writes the GDS |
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
