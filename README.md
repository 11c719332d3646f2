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

The routed design of run F10 (`make signoff` from a clean checkout of
`3709b2a`), drawn by `make image-final` from its final database with the
supply straps hidden. The SRAMs are the pale green blocks, the notch is the
dark corner at the top right, and the channelizer pins are the green mark on
the west edge.

## Targets and results

The base figures are from run F10, `make signoff` at 10 threads from a clean
checkout of `3709b2a`, with version 1.6d of the sign-off command. Its base
verdict is SIGNOFF FAIL: 27 checks passed, slack is open on one endpoint
(-0.235 ns), and electrical failed on two pins 7 ps over the slew limit and
one SRAM output 0.98 fF over its load limit. The slew misses arose after
the last repair, the load sits at the limit in the flow's own timing, and no
pending row covered electrical, so it failed rather than stayed open; it has
a pending row now. F10's after-ECO lane was still running at this landing,
so the after-ECO table comes from trials E5 and E6 on F9's base, run outside
a clean build. Nothing is signed off. The head carries changes that F10 does
not, from `77d08d8` on: the clock tree's side split, clock nets held to
0.8 ns, and the ECO's second pass (see "What is closed and open").

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Burst pairs | at most 841 cycles each | 776 cycles | met | bench `workload`, F10 |
| Latency, last sample to last soft value | at most 2,000 cycles | 1,786 cycles (worst burst) | met | bench `workload`, F10 |
| Bench on RTL | all runs pass | 14 of 14 items | met | sign-off `bench`, F10 |
| Bench on the synthesized and the final netlist | all pass, four starts each | 20 of 20 items | met | sign-off `gatesim`, F10 |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.3% of branches | met | sign-off `coverage`, F10 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20, two survivors listed below | met | sign-off `mutants`, F10 |
| Equivalence, final netlist to synthesis | proved | 6 of 6 items | met | sign-off `equiv`, F10 |
| Final netlist to RTL | proved | 7 of 7 items | met | sign-off `rtl`, F10 |
| Crossings, structure | listed schemes, no latch or loop | pass | met | F10 |
| Cells | about 143,000 planned, 286,000 allowed | 142,815 | met | sign-off `size`, F10 |
| Starting utilization over the L | 53% | 52.96% | met | `make checks`, F10 |
| Setup, func, slow corner, extracted | met | WNS -0.235 ns on 1 endpoint, `u_estimator.operand_user[1][15]` to `partial_sum[54]`: the estimator's register clock crosses `u_pinv1` at three levels and arrives 0.74 ns late, and the route repair's delay cells fill that gap | open | sign-off `slack`, F10 |
| Soft-value budgets and port-register skew | 2.5 ns; 0.5 ns | met (skew 0.317 ns) | met | sign-off `slack`, `clocks`, F10 |
| Hold, every mode and corner | met | met, worst +0.018 ns | met | sign-off `slack`, F10 |
| Core-net transition and loads | 1.2 ns; Liberty loads | 2 pins at 1.207 ns (the net of a delay cell that the second repair added), `u_burst_buf1` `A_DOUT[5]` at 64.98 fF against 64 fF | open | sign-off `electrical`, F10 |
| Die area | at most 6,040,000 um2 | 6,039,845 um2 | met | sign-off, F10 |
| Clock-pin slew | 150 ps | 62.5 ps | met | sign-off `clocks`, F10 |
| Hold buffers | under 8% of cell area (after ECO) | 0.53% (773 cells) in the base | met | `make checks`, F10 |
| Static IR drop, fed at the TopMetal2 crossings | 3% per rail | 0.17% (2.05 mV), worst rail | met | sign-off `ir`, F10 |
| Routing, antennas, LVS, grid | clean | clean | met | sign-off `routing`, `lvs`, `antenna`, `grid`, F10 |
| DRC, main rules | clean | clean | met | sign-off `drc`, F10 |
| Nothing of the block in the notch | empty | empty (final rows) | met | `make checks`, F10 |
| Global-route overflow | none | none | met | F10 |
| Detailed-route violations | none | none | met | F10 |
| `make signoff` from a clean checkout | runs to the end, status 0 | base built in 3 hours 33 minutes; the after-ECO lane was running at this landing | open | F10 |

After-ECO revision, against its own figures (60 ps hold uncertainty, 0.8 ns
transition), from trials E5 (the ECO's first pass of `3709b2a` on F9's
base) and E6 (the second pass of the head's `eco/eco_second.tcl` on E5's
result), each signed off by `make signoff-eco` outside a clean build:

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Setup, func, slow corner | met | E5: -0.553 ns on 18 endpoints, the base's own estimator path; E6: -0.909 ns, behind one of its own hold cells routed to a 1.53 ns slew | open | sign-off `slack`, E5, E6 |
| Hold at 60 ps, every mode and corner | met | E5: met (+0.012 ns); E6: -0.015 ns at fast on one endpoint | open | sign-off `slack`, E5, E6 |
| Core-net transition and loads | 0.8 ns; Liberty loads | E5: 60 pins over at slow (worst 1.48 ns), one SRAM output at 66.6 fF; E6: 16 pins (worst 1.54 ns), no load over; 7 of the pins are clock-tree inputs at 0.80 to 0.88 ns that the ECO keeps | open | sign-off `electrical`, E5, E6 |
| Clock-pin slew, port skew | 150 ps; 0.5 ns | met | met | sign-off `clocks`, E5, E6 |
| Frozen SRAMs, flops, tree, pins, outline | unchanged | 6 of 6 items | met | sign-off `frozen`, E5, E6 |
| Equivalence to the frozen RTL and the base netlist | proved | `rtl` 7 of 7, `equiv` 6 of 6 | met | sign-off, E5, E6 |
| Added or resized, moved | at most 3%, 1% | E5: 0.57%, none moved; E6: 0.61% (921 added, 159 resized), none moved | met | `make check-eco-allowance`, E5, E6 |
| Hold buffers | under 8% of cell area | 0.95% (1,415 cells) | met | `make check-eco-allowance`, E6 |
| DRC, LVS, routing, antennas, drop | clean; 3% | clean; 0.17% | met | sign-off, E5, E6 |
| Views with read-back | built, read back | base: pass (F10); after-ECO: last built in F8 | open | `make views`, F10, F8 |

The RTL is frozen at `57be9b2` (see the specification's frozen revision).
The outline is fixed at R4's (bounding core 2,999.52 x 1,999.62 um) and no
longer follows the synthesized area.

## What is closed and open

Closed: the specification with its fixed-point arithmetic (doc/), the
bit-exact reference model with its committed cases, the full RTL of every
unit with all eight SRAMs, the self-checking bench, coverage and mutants in
CI, and the flow from synthesis to GDS as scripted stages, with the repair
after routing in the route stage's own session and a second repair on its
extracted wires. Synthesis keeps the RTL's state encoding, so the routed
netlist is proved against the RTL. The RTL is frozen. The clock tree meets
its 150 ps bar and the port-register skew. F10's base meets hold in every
mode and corner, routes clean and passes DRC, LVS, drop and equivalence,
and every own check of its base lane passed (`make checks`: scan shift
through all eight chains, four-state simulation, utilization, hold-buffer
share, wells; `make check-floorplan`; and the base views with their
LEF, Liberty and timing read-back).

Open, each also in `signoff/pending` or the records of runs/ (`k1` to `k6`
for each class of violation, `f8`, `f9`, `t1` and `f10` for the latest
rounds, `e5_e6` for the ECO):

- Slack. F10 misses setup by 0.235 ns on one endpoint, and F9 (on F8's
  placement) by 0.615 ns on 17, all on the estimator's paths from its
  operand registers south of `u_pinv1` to its partial-product registers
  north of it. The register tree's clock crosses the macro at three
  levels, each crossing routed round the macro's east end, and arrives
  0.74 ns (F10) to 0.93 ns (F9) late at the capture side. The route repair
  buys that skew back with delay cells on the operand paths. The head
  splits such a unit clock by side before the tree is built (`77d08d8`).
  On F9's placement (trial T1) that took the estimator's skew at global
  route from up to 2.9 ns to under 0.3 ns, but the tree stage spent 1,035
  delay cells against 534, and global route read -1.67 ns on an ingest
  net left over its slew limit. It has not been routed.
- Electrical, base. F10's last three misses are two pins at 1.207 ns, on
  the net of a delay cell that the second repair's hold pass added and
  timed on a placement estimate, and one SRAM output at 64.98 fF, which the
  flow's own timing puts at the limit and so never lists. A last scripted
  pass on the routed database, which adds no hold cells and selects nets
  within a margin of their limits, is the next change.
- After-ECO revision. The ECO's EST-0104 stop is fixed (`3709b2a`): the
  routed repairs no longer estimate the whole design, which had left the
  estimator watching edits, so in-place resizes marked their nets stale.
  The ECO now runs in two passes (`6d716a5`). E6 showed the second pass
  taking slew misses from 60 to 16 pins, but one of its own hold cells
  was routed long and took setup to -0.909 ns. With a setup margin in its
  hold repair it matched E6's figures (trial E7), so none is kept. Seven
  clock-tree pins between 0.80 and 0.88 ns can only be fixed in the base,
  whose routed repairs now hold clock nets to 0.8 ns (`77d08d8`, not yet
  run). The ECO cannot meet setup while the base misses it.
- `make signoff` from a clean checkout of the head, with both revisions and
  their views, has not run since these changes, and release 1.0 waits on
  it.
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
| `make clock-tree`, `make route-global`, `make route`, `make route-second`, `make route-fix`, `make final` | the later stages, each saving its database; `route` also runs the repair after routing in the same session, `route-second` repairs again on those wires extracted in a session of their own, `route-fix` takes the last slews and loads within 2% of their limits on the second repair's extracted wires without adding hold cells, and `final` writes the GDS |
| `make signoff` | the whole flow, the after-ECO revision, `signoff run` on both configurations, the views of both revisions and the own checks; status 0 only when both verdicts are SIGNOFF PASS and every own check passes |
| `make checks`, `make checks-selftest` | scan shift, four-state, utilization, hold-buffer and well checks, and their selftests |
| `make views` | hand-off views of both revisions into `build/flow/views` and `build/flow/eco/views`, read back |
| `make eco`, `make signoff-eco`, `make check-eco-allowance` | the after-ECO revision (three passes on the base's routed database, each on its predecessor's extracted wires, the last one for slews and loads only), its sign-off and its allowance |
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
