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

The routed design of run F15, drawn by `make image-final` from its final
database with the supply straps hidden. The SRAMs are the pale green
blocks, the notch is the dark corner at the top right, and the channelizer
pins are the green mark on the west edge.

## Targets and results

The figures are from run F15, `make signoff` at 14 threads with version
1.6d of the sign-off command (see runs/f15_route_repair_session.rst). F15
continued F14, a clean checkout of `67e857a`, from its global-route
database. No input of synthesis, placement, the tree or global route
changed up to `1dfe260`, at which F15 routed and signed off the base. Its
after-ECO lane ran on from the ECO's second pass in the next session, at
`f1105ee`, whose changes since `1dfe260` are to documents and a comment.
F15 is the first layout with the present crossing bounds, which hold the
FIFO words and the Gray read pointer to half a core period (see the
specification's clocks section). Both verdicts are SIGNOFF OPEN, on the
estimator's setup alone: the base passed 27 checks (-0.566 ns) and the
after-ECO revision 28 (-0.596 ns). Nothing is signed off.

The flow at the head is not F15's. Two later changes, `a3b1383` (the
estimates carry sign-off's per-corner capacitance scale) and `084dc15`
(register groups behind a clock gate brought to the clock's mean arrival at
the tree stage), have been run only as the probes P16a and F16
(runs/f16_estimates_and_legal_places.rst). No run of them has reached
sign-off. A third, setup repaired in legalized rounds after routing, ran as
probe F16b, gained nothing and was taken out again (`f8a1187`).

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Burst pairs | at most 841 cycles each | 776 cycles | met | bench `workload`, F15 |
| Latency, last sample to last soft value | at most 2,000 cycles | 1,786 cycles (worst burst) | met | bench `workload`, F15 |
| Bench on RTL | all runs pass | 14 of 14 items | met | sign-off `bench`, F15 |
| Bench on the synthesized and the final netlist | all pass, four starts each | 20 of 20 items | met | sign-off `gatesim`, F15 |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.3% of branches | met | sign-off `coverage`, F15 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20, two survivors listed below | met | sign-off `mutants`, F15 |
| Equivalence, final netlist to synthesis | proved | 6 of 6 items | met | sign-off `equiv`, F15 |
| Final netlist to RTL | proved | 7 of 7 items | met | sign-off `rtl`, F15 |
| Crossings, structure | listed schemes, no latch or loop | 6 of 6 items | met | sign-off `crossings`, F15 |
| Crossings, timing on the extracted layout | each FIFO word at the head register within one core period, skews counted; Gray pointer bits within one sending period of each other | word margin 4.152 ns at slow, 5.882 ns at fast; read pointer spread 1.494 ns against 6.932 ns, write pointer 1.531 ns against 18.730 ns | met | `make check-crossings`, F15 |
| Cells | about 143,000 planned, 286,000 allowed | 142,549 | met | sign-off `size`, F15 |
| Starting utilization over the L | 53% | 52.93% | met | `make checks`, F15 |
| Setup, func, slow corner, extracted | met | -0.566 ns on 44 endpoints (TNS -14.56 ns), the estimator's `request_symbols_a[1]` to `fit`: the launching register is clocked 0.60 ns after the capturing one | open | sign-off `slack`, F15 |
| Soft-value budgets | 2.5 ns | met, no port path among the misses, outputs +3.086 ns at slow | met | sign-off `slack`, F15 |
| Port-register skew | 0.5 ns | 0.264 ns (`m_axis_tdata[12]`) | met | sign-off `clocks`, F15 |
| Hold, every mode and corner | met | met, worst +0.038 ns at fast | met | sign-off `slack`, F15 |
| Core-net transition and loads | 1.2 ns; Liberty loads | no pin over a slew, load or fanout limit (worst slew 1.171 ns, worst load 62.46 fF against 64 fF) | met | sign-off `electrical`, F15 |
| Die area | at most 6,040,000 um2 | 6,039,845 um2 | met | sign-off, F15 |
| Clock-pin slew | 150 ps | 64.6 ps | met | sign-off `clocks`, F15 |
| Hold buffers | under 8% of cell area (after ECO) | 1.16% (1,721 cells) in the base | met | `make checks`, F15 |
| Static IR drop, fed at the TopMetal2 crossings | 3% per rail | 0.29% (3.49 mV), worst rail (VSS) | met | sign-off `ir`, F15 |
| Routing, antennas, LVS, grid | clean | clean | met | sign-off `routing`, `lvs`, `antenna`, `grid`, F15 |
| DRC, main rules | clean | clean | met | sign-off `drc`, F15 |
| Nothing of the block in the notch | empty | empty (final rows and shapes) | met | `make checks`, F15 |
| Global-route overflow | none | none | met | F15 (F14's global route) |
| Detailed-route violations | none | none | met | F15 |
| `make signoff` from a clean checkout | runs to the end, status 0 | F15 ran from F14's clean checkout, continued from its global route after the route-stage crashes in its record (runs/f15_route_repair_session.rst). Its base lane passed every own check and built the base views with their LEF, Liberty and timing read-back. Its after-ECO lane ran on from the ECO's second pass in a second session; there its first sign-off run was stopped by the kernel for want of memory, and `make signoff-eco` ran it again in full | open | F15 |

After-ECO revision, against its own figures (60 ps hold uncertainty, 0.8 ns
transition), from F15's after-ECO lane: the ECO's three passes of
`1dfe260` on F15's routed base. Its verdict is SIGNOFF OPEN: 28 checks
passed, and slack is open on the base's setup paths, which the ECO does not
repair. The rows of the table above that sign-off measures hold for it as
well, with the figures below where they differ. The base's own checks
(`make checks`) are not run on it; its lane runs the allowance, crossing
and view checks below.

| Target, after-ECO | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Setup, func, slow corner, extracted | met | -0.596 ns on 45 endpoints (TNS -14.96 ns), the base's `request_symbols_a[1]` to `fit` paths | open | sign-off `slack`, F15 |
| Hold, every mode and corner, 60 ps uncertainty | met | met, worst +0.028 ns at fast | met | sign-off `slack`, F15 |
| Core-net transition | 0.8 ns | worst 0.758 ns | met | sign-off `electrical`, F15 |
| Port-register skew | 0.5 ns | 0.259 ns (`m_axis_tdata[12]`) | met | sign-off `clocks`, F15 |
| Clock-pin slew | 150 ps | 63.1 ps | met | sign-off `clocks`, F15 |
| Static IR drop, fed at the TopMetal2 crossings | 3% per rail | 0.29% (3.49 mV), worst rail (VSS) | met | sign-off `ir`, F15 |
| ECO allowance | 3% of the cells added or resized, 1% moved or removed, flops, SRAMs and tree unchanged | 0.68% (1,206 cells), none moved or removed, all unchanged | met | `make check-eco-allowance`, F15 |
| Hold buffers | under 8% of cell area | 1.23% (1,829 cells) | met | `make check-eco-allowance`, F15 |
| Crossings, timing on the extracted layout | as the base | word margin 4.563 ns at slow, 5.994 ns at fast; read pointer spread 1.497 ns, write pointer 1.537 ns | met | `make check-crossings-eco`, F15 |
| Routing, antennas, LVS, DRC, grid, equivalence, bench on the final netlist | clean, proved, all pass | clean, proved, all pass | met | sign-off, F15 |
| Views | built and read back | view agreement, LEF, Liberty and timing read-back passed | met | `make views-eco`, F15 |

The RTL is frozen at `57be9b2` (see the specification's frozen revision).
The outline is fixed at R4's (bounding core 2,999.52 x 1,999.62 um) and no
longer follows the synthesized area.

## What is closed and open

Closed: the specification with its fixed-point arithmetic (doc/), the
bit-exact reference model with its committed cases, the full RTL of every
unit with all eight SRAMs, the self-checking bench, coverage and mutants in
CI, and the flow from synthesis to GDS as scripted stages. After routing
there are three repairs, each in a session of its own on its predecessor's
wires extracted in another session. Synthesis keeps the RTL's state
encoding, so the routed netlist is proved against the RTL. The RTL is
frozen. F15's base meets port-register skew, hold, slew, load and fanout,
the clock-pin slew, the port budgets and the drop, routes clean and passes
DRC, LVS and equivalence. On its extracted layout the ingest's crossings
keep 4.15 ns of margin at the slow corner with the present bounds. Every
own check of its base lane passed (scan shift through all eight chains,
four-state simulation, utilization, hold-buffer share, wells, crossings,
`make check-floorplan`), and its base views were built and read back.
F15's after-ECO revision meets hold at 60 ps, the 0.8 ns transition, the
port-register skew and the drop, stays within its allowance, passes every other
sign-off check but setup, and keeps 4.56 ns of margin on the crossings;
its views were built and read back.
The bench times every header-only packet against the 2,000-cycle bound
(worst 1,734 cycles, `reset_chan`) and checks beat 0's codes in the
interface's order.

Open, each also in `signoff/pending` or the records of runs/ (`k1` to `k6`
for each class of violation, `t1` and `f10` to `f16` for the latest
rounds, `e5_e6` and `t5_t6` for the ECO):

- Slack, both revisions. F15 misses setup by 0.566 ns on 44 endpoints, all
  from the estimator's `request_symbols_a[1]` to its `fit` registers, and
  the after-ECO revision keeps the miss (-0.596 ns). The launching register
  sits on the estimator's own gate and is clocked at 4.99 ns, behind the
  side branch's latency-balancing delay buffers. The capturing registers
  sit behind a register-group gate and are clocked at 4.39 ns. Each routed
  pass timed the path near -0.09 ns and the routed wires gave about -0.5 ns
  again. The probes of runs/f16_estimates_and_legal_places.rst found two
  causes, each now changed in the flow and not yet run to sign-off: the
  estimates lacked sign-off's 1.12 capacitance scale at the slow corner,
  and the tree builder balanced group gates' clock pins and not the
  registers behind them (the fit registers arrived 0.20 ns before the
  registers that feed them). The route repair's own loss is not explained:
  in F16b it read -0.07 ns at its cells' legal places and its routed wires
  -1.18 ns. The next probe times its database after each step. A full
  `make signoff` of the head then follows.
- `make signoff` from a clean checkout of the head has not run to the end
  with both revisions and their views, and release 1.0 waits on it. F15
  reused F14's stages up to global route and F15a's detailed route, whose
  inputs had not changed, and its after-ECO lane ran on in a second
  session. The head's flow has changed since (see above), so F15 no longer
  stands for it.
- Rebuffer chains left by the routed repairs stay in the layout. In a
  session opened on a routed database the tool's `remove_buffers` stops on
  GRT-0703, so only the tree stage and global route remove them.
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
