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

The routed design of run F13, drawn by `make image-final` from its final
database with the supply straps hidden. The SRAMs are the pale green
blocks, the notch is the dark corner at the top right, and the channelizer
pins are the green mark on the west edge.

## Targets and results

The base figures are from run F13, `make signoff` at 12 threads with
version 1.6d of the sign-off command, from a clean checkout of `7f042bd`,
not stopped or moved (see runs/f13_full_signoff.rst). F13 was timed with
the crossing bounds as they stood before `67e857a`, which bounds the FIFO
words and the Gray read pointer to half a core period (see the
specification's clocks section). No layout has been signed off with the
present bounds: run F14, which carries them, crashed in its route stage,
twice at the same point (runs/f14_crossing_bounds.rst).
The base verdict of F13 is SIGNOFF FAIL: 26 checks passed, and slack is
open on a port path (-0.280 ns) and one SRAM data input's hold
(-0.027 ns). Nothing is signed off. The head carries two flow fixes that
F13 does not (`326efb9`): every stage after the tree reads the
constraints again on its parasitics, so that the port budgets count from
the same reference as sign-off's, and the last routed pass repairs hold.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Burst pairs | at most 841 cycles each | 776 cycles | met | bench `workload`, F13 |
| Latency, last sample to last soft value | at most 2,000 cycles | 1,786 cycles (worst burst) | met | bench `workload`, F13 |
| Bench on RTL | all runs pass | 14 of 14 items | met | sign-off `bench`, F13 |
| Bench on the synthesized and the final netlist | all pass, four starts each | 20 of 20 items | met | sign-off `gatesim`, F13 |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.3% of branches | met | sign-off `coverage`, F13 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20, two survivors listed below | met | sign-off `mutants`, F13 |
| Equivalence, final netlist to synthesis | proved | 6 of 6 items | met | sign-off `equiv`, F13 |
| Final netlist to RTL | proved | 7 of 7 items | met | sign-off `rtl`, F13 |
| Crossings, structure | listed schemes, no latch or loop | pass | met | F13 |
| Cells | about 143,000 planned, 286,000 allowed | 142,549 | met | sign-off `size`, F13 |
| Starting utilization over the L | 53% | 52.93% | met | `make checks`, F13 |
| Setup, func, slow corner, extracted | met | WNS -0.280 ns on 19 endpoints (TNS -1.44 ns): `m_axis_tready` to the output skid registers, which the flow timed from a reference 0.40 ns early, then the estimator's `request_symbols_b[1]` to `fit` at -0.084 ns; F12's `est_bank` miss is gone | open | sign-off `slack`, F13 |
| Soft-value budgets | 2.5 ns | `m_axis_tready` input -0.280 ns, outputs met | open | sign-off `slack`, F13 |
| Port-register skew | 0.5 ns | 0.307 ns (`u_output_buffer.skid_data[8]`), with the scan chain ends moved to the trellis subtree | met | sign-off `clocks`, F13 |
| Hold, every mode and corner | met | -0.027 ns at slow, -0.004 ns at typical, -0.002 ns at fast, one endpoint (`u_burst_buf0` `A_DIN[33]`); shift mode met | open | sign-off `slack`, F13 |
| Core-net transition and loads | 1.2 ns; Liberty loads | no pin over a slew, load or fanout limit (worst load 56.76 fF against 64 fF) | met | sign-off `electrical`, F13 |
| Die area | at most 6,040,000 um2 | 6,039,845 um2 | met | sign-off, F13 |
| Clock-pin slew | 150 ps | 65.1 ps | met | sign-off `clocks`, F13 |
| Hold buffers | under 8% of cell area (after ECO) | 0.85% (1,253 cells) in the base | met | `make checks`, F13 |
| Static IR drop, fed at the TopMetal2 crossings | 3% per rail | 0.18% (2.16 mV), worst rail | met | sign-off `ir`, F13 |
| Routing, antennas, LVS, grid | clean | clean | met | sign-off `routing`, `lvs`, `antenna`, `grid`, F13 |
| DRC, main rules | clean | clean | met | sign-off `drc`, F13 |
| Nothing of the block in the notch | empty | empty (final rows) | met | `make checks`, F13 |
| Global-route overflow | none | none | met | F13 |
| Detailed-route violations | none | none | met | F13 |
| `make signoff` from a clean checkout | runs to the end, status 0 | F13 ran from a clean checkout of `7f042bd` without a stop, and its base lane ended with every own check of that time and the base views (with LEF, Liberty and timing read-back) passed and the verdict above; its after-ECO lane was stopped with its session. F14, with the present crossing bounds, crashed twice in its route stage | open | F13, F14 |

After-ECO revision, against its own figures (60 ps hold uncertainty, 0.8 ns
transition), from F12's after-ECO lane: the ECO's three passes of
`251c294` on F12's routed base, built and signed off by F12's `make
signoff`. Its verdict is SIGNOFF FAIL: 27 checks passed, electrical failed
only on its pending row (since removed), clocks failed on the base's
port-register skew, and slack is open on the base's setup paths. F12 was
timed with the crossing bounds from before `67e857a`. F13's after-ECO lane
was stopped with its session, and no after-ECO revision has been built on
a base with the present bounds.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Setup, func, slow corner | met | -0.494 ns on 4 endpoints, the base's `est_bank` paths, lengthened by the ECO's hold cells | open | sign-off `slack`, F12 |
| Hold at 60 ps, every mode and corner | met | met, worst +0.050 ns at fast | met | sign-off `slack`, F12 |
| Core-net transition and loads | 0.8 ns; Liberty loads | no pin over 0.8 ns, clock-tree inputs included; no load over | met | sign-off `electrical`, F12 |
| Clock-pin slew | 150 ps | 72.0 ps | met | sign-off `clocks`, F12 |
| Port-register skew | 0.5 ns | 0.550 ns at `est_cov[235]`, the base's tree, which the ECO keeps | open | sign-off `clocks`, F12 |
| Frozen SRAMs, flops, tree, pins, outline | unchanged | 6 of 6 items | met | sign-off `frozen`, F12 |
| Equivalence to the frozen RTL and the base netlist | proved | `rtl` 7 of 7, `equiv` 6 of 6 | met | sign-off, F12 |
| Added or resized, moved | at most 3%, 1% | 0.71% (1,093 added, 169 resized), none moved | met | `make check-eco-allowance`, F12 |
| Hold buffers | under 8% of cell area | 1.17% (1,745 cells) | met | `make check-eco-allowance`, F12 |
| DRC, LVS, routing, antennas | clean | clean | met | sign-off, F12 |
| Drop | 3% | no figure on record for this revision | open | none |
| Views with read-back | built, read back | both revisions built, with LEF, Liberty and timing read-back passed | met | `make views`, F12 |

The RTL is frozen at `57be9b2` (see the specification's frozen revision).
The outline is fixed at R4's (bounding core 2,999.52 x 1,999.62 um) and no
longer follows the synthesized area.

## What is closed and open

Closed: the specification with its fixed-point arithmetic (doc/), the
bit-exact reference model with its committed cases, the full RTL of every
unit with all eight SRAMs, the self-checking bench, coverage and mutants in
CI, and the flow from synthesis to GDS as scripted stages, with the repair
after routing in the route stage's own session, a second repair on its
extracted wires and a last pass on the second one's wires. Synthesis keeps
the RTL's state encoding, so the routed netlist is proved against the RTL.
The RTL is frozen. The clock tree meets its 150 ps bar. F13's base meets
port-register skew, slew, load and fanout, routes clean and passes DRC,
LVS, drop and equivalence, and every own check of its base lane passed
(`make checks` as it stood then: scan shift through all eight chains,
four-state simulation, utilization, hold-buffer share, wells; `make
check-floorplan`). `check-crossings` came later and has not run on a
routed layout. The bench times every header-only packet against the
2,000-cycle bound (worst 1,734 cycles, `reset_chan`) and checks beat 0's
codes in the interface's order, and on the head it passes all ten runs,
coverage and mutants (29 of 30 and 19 of 20, survivors below).

Open, each also in `signoff/pending` or the records of runs/ (`k1` to `k6`
for each class of violation, `t1` and `f10` to `f14` for the latest
rounds, `e5_e6` and `t5_t6` for the ECO):

- Sign-off of both revisions with the present crossing bounds. The FIFO
  words and the Gray read pointer are bounded to 3.5 ns (`67e857a`), and
  `make check-crossings` adds the clock skews at both ends of each path on
  the extracted layout. F14, the first run with these bounds, crashed with
  signal 11 in the route stage's repair, in its incremental global route
  after 1.5 hours of detailed routing, and its restart F14b crashed at the
  same point. The crash matches a fault of the installed tool release, in
  which a net that a repair destroys leaves its parasitic network to the
  next net made, and the route stage needs a change that drops the stale
  networks before its incremental route. The check itself has run only on the floorplan's
  database (with its selftest) and, as a probe, on F14's global-route
  database with placement estimates. Until a routed layout passes it, the
  crossing timing of the block is open.
- Slack, base. F13 misses setup by 0.280 ns on the port path from
  `m_axis_tready` to the output skid registers, and hold by 0.027 ns at
  one SRAM data input. Both came from the flow, which timed the port
  budgets from a register 0.40 ns ahead of sign-off's reference and added
  no hold cells in its last routed pass. Both are fixed in `326efb9`,
  which no finished run carries yet. The estimator's own worst path in F13
  is -0.084 ns (`request_symbols_b[1]` to `fit`), clock skew inside the
  unit more than logic. In F14's tree the launching register
  (`request_symbols_a[1]`, on the estimator's own gate) arrives at
  5.23 ns behind six latency-balancing delay buffers (0.6 ns), and the
  capturing `fit[3][17]`, behind a register-group gate, at 4.56 ns. F14's
  global route read -0.95 ns after its repair (F13: -0.48 ns), all in the
  estimator. A balance that moves each unit's own registers with its
  group subtrees is the next change to the tree stage.
- After-ECO revision. The ECO runs in three passes, the last one for slews
  and loads alone (`251c294`). On F12's base it met hold at 60 ps and the
  0.8 ns transition everywhere within 0.71% of the instances and no cell
  moved. Its setup miss (-0.494 ns) and port-register skew (0.550 ns) were
  the base's. Its drop was not recorded.
- `make signoff` from a clean checkout of the head has not run to the end
  with both revisions and their views since `326efb9`, and release 1.0
  waits on it.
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
| `make clock-tree`, `make route-global`, `make route`, `make route-repair`, `make route-second`, `make route-fix`, `make final` | the later stages, each saving its database; `route-repair` repairs on the routed wires extracted in a session of their own, `route-second` repairs again on its wires extracted the same way, `route-fix` takes the last slews and loads within 2% of their limits on the second repair's extracted wires without adding hold cells, and `final` writes the GDS |
| `make signoff` | the whole flow, the after-ECO revision, `signoff run` on both configurations, the views of both revisions and the own checks; status 0 only when both verdicts are SIGNOFF PASS and every own check passes |
| `make checks`, `make checks-selftest` | scan shift, four-state, utilization, hold-buffer, well and crossing checks, and their selftests |
| `make check-crossings`, `make check-crossings-eco` | the FIFO words and Gray pointers of the ingest crossing on the extracted layout of each revision, at both corners: each bounded path plus its setup and the clock skews between the registers at both ends, against the core or channelizer period that it must fit |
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
