# Jacaranda-RDG

Jacaranda-RDG is the raw-data gather engine of a 64-element handheld ultrasound receive ASIC, in IHP SG13G2 at a
120 MHz core clock. Four hardened partitions (rdg_part, four 512x32 two-port SRAMs each) capture one 16-element
front-end group each into per-element sample rings and read them back at per-element delay addresses. The top
(rdg_top, two 512x64 single-port descriptor SRAMs) steers the samples into 32 aperture lanes and sends one depth row
per beat to the beamformer on a 466-bit valid/ready stream. Descriptors and control arrive over a register ring.

![Top level after detailed route and its repair round (top run 12b)](runs/pictures/top_run12_routed.png)

The specification is doc/spec.rst, the port and register view doc/interface.rst, the synchronizer MTBF table
doc/mtbf.rst, the design review table doc/design_review.rst, and the integration guide for the chip (outline,
pins, supply, clocks, resets, scan and hand-off views of both levels) doc/integration.rst. Implementation runs are recorded in runs/, the
stop-restart run in runs/stop_restart.rst.

## Status

**Partition signed off; top not yet.** Partition run 20 passed a whole `signoff run` (SIGNOFF PASS, 30 checks, on
the flow of commit 0d923a7): the tree step now deals the registers below each clock gate out to their nearest
leaves, `repair_design` works 20% inside its limits from global route on, and the repair round reads the
constraints on the extracted tree and uses no buf_1, buf_2 or delay cell as a buffer (runs/part_09_leaf_regroup.rst).
The top has been built on the new RTL over partition run 20's views (runs/top_10_line_sequencer.rst): top run 12's
repair round ended at -0.390 ns of setup in the line sequencer's multiply, which the RTL now does in two cycles,
and top run 14 on that RTL stopped in global route with 1,363 overflowed edges, where run 12 had none. Neither level has been
built in one clean `make signoff` with this flow, and there is no release 1.0 yet.

The table gives each target with its best measured figure, the run that made it and the commit of the sources.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Longest 2,048-deep line, at the span bound | 6,400 core cycles | 6,376 | bench test=workload, b8b06fe |
| Synchronizer MTBF, each crossing | 100 years | 7.0e14 years or more; 1.1e14 for all 24 | mtbf/mtbf.py, c2a3a47 (no crossing since) |
| Line and branch coverage | 90% | 100% and 100% at both levels | signoff run --only coverage, b8b06fe (top), 0d923a7 (partition) |
| Mutants caught | the locked bars | pass: top 30 of 30 and 18 of 20, partition 27 of 30 and 20 of 20 | signoff run --only mutants, b8b06fe (top), 0d923a7 (partition) |
| Stop-restart, full 2,048-sample lines | no sample lost | 12 restarts, 12 first lines intact | make stop-restart-full, d99df49 |
| Partition sign-off, whole run | SIGNOFF PASS | **PASS**, 30 checks | part_09 run 20, 0d923a7 |
| Partition setup / hold, both modes | 0 ns | +0.069 / +0.039 ns | part_09 run 20, 0d923a7 |
| Partition clock slew, typical | 150 ps | 95 ps | part_09 run 20, 0d923a7 |
| Partition static IR drop | 2.0% | 0.051% | part_09 run 20, 0d923a7 |
| Partition DRC / LVS / antenna | clean | clean | part_09 run 20, 0d923a7 |
| Partition power, test=workload | | 33.30 mW | part_09 run 20, 0d923a7 |
| Partition outline | 1:1.7, at most 2.45 mm2 | 1,175.4 x 1,985.6 um die (1:1.689, 2.334 mm2) | make checks-targets, part_09 run 20 |
| Partition utilization | 52% within 2 points | 51.3% at sign-off | make checks-targets, part_09 run 20 |
| Partition repair rounds on the routed layout | at most one | two (the first ends at -0.065 / -0.001 ns) | part_09 run 20, 0d923a7 |
| Top sign-off, whole run | SIGNOFF PASS | FAIL on run 12's round: slack (-0.390 ns, the multiply), macros, LVS, record; DRC not run | top_10 run 12b, 0d923a7 |
| Top setup / hold, both modes | 0 ns | -0.390 / +0.067 ns | top_10 run 12b, 0d923a7 |
| Top electrical, clocks | clean | pass | top_10 run 12b, 0d923a7 |
| Top static IR drop | 1.0% | 0.50% | top_10 run 12b, 0d923a7 |
| Top outline | at most 13.0 mm2 | 5,233.8 x 2,348.5 um die (12.29 mm2) | top_10 run 12 |
| Top plain channels | 30 um | 29.9 um and 29.9 um | make checks-targets, top run 12 on part run 20 |
| Core clock insertion / skew, flat | 5.1 / 0.6 ns | 4.66 / 0.973 ns (skew misses) | make checks-flat, top run 12 on part run 20 |
| Word clock skew and window, flat | 0.5 ns, 2.0 to 2.5 ns | 0.494 ns, 2.020 to 2.520 ns (misses by 20 ps) | make checks-flat, top run 12 on part run 20 |
| Flat setup / hold, both modes | 0 ns | -0.390 ns (the multiply) / +0.055 ns | make checks-flat, top run 12 on part run 20 |
| Scan shift through every chain | all chains | all pass | make checks-scan, top run 12b on part run 20 |
| No control output unknown after reset | none | none | make checks-xprop, RTL of b486884 |

## Open

The own checks' misses stand in signoff/pending with their figures. In short:

- **The top on the two-cycle multiply.** Top run 14 placed the same netlist area with 11% more wire length than
  run 12 and its pins on the north edge elsewhere, and its global route overflowed (1,363 edges, 826 of them on
  Metal3); the cause is not yet found. The top then has to pass its repair round and a whole sign-off, DRC
  included (about 2 h 45 min), with the partition's sign-off beside it for the check of levels and for LVS.
- **Flat core clock skew 0.973 ns (limit 0.6).** The partition pins are balanced within 0.06 ns and the top's
  registers sit inside the partitions' window, but the partition's own registers spread 2.36 to 3.30 ns on
  sign-off's extraction, where the tree step's estimate gave 2.72 to 3.12 ns. Four attempts at the partition's tree
  missed, the last the regrouping of run 20, which cured the clock slew but not the spread. The latest registers
  hang on three leaves of the ungated tree, the earliest on gated leaves of the align buffers. The next step is to
  balance those leaves on sign-off's parasitics in the partition's repair round, as the top does for its pins.
- **Word windows, flat: 2.020 to 2.520 ns (window 2.0 to 2.5 ns),** 20 ps late at the latest word sink.
- **Two repair rounds at the partition.** The routed layout reads up to 0.8 ns worse than its global route, on a
  few long nets whose weak drivers the repair at global route did not see, although the estimated wire
  capacitance agrees with the extraction within 1 to 8%. The top's slew margin of 50% at global route took top
  run 12 from -1.27 to -0.53 ns routed; the partition still repairs at 20%.
- **No clean `make signoff` and no release 1.0.** The release waits for a clean build that signs off both levels.
  A clean build of commit f1a475d (before partition run 20's fixes) repeated partition run 19 to the picosecond and
  had reached the top's DRC when this was written (runs/clean_build_f1a475d.rst).
- Mutant survivors: the partition's three lost resets and two top survivors stand with their arguments in the
  testbench document, section 6; two of the partition's (refill, and shot_valid in scan mode) are read before their
  first load but reach no port of rdg_top, so no test could be written.
- Acceptance rule: a shot shorter than its line is a stated condition that no logic detects, and the age bound of
  220 rests on measurement with no margin (design review, third review).

## RTL freeze

The RTL is frozen since commit 28caed7. It has changed twice since, for the reasons that its commits name: the line
sequencer's acceptance rule and shot set (a failing test and the review's finding 3), and the line sequencer's
multiply in two cycles (top run 12's sign-off, setup -0.390 ns into half_q). The partition's outline is
set by the floorplan step from the scan netlist's cell area, a growth factor of 1.18 and 52% utilization (section
9.8 of the specification): core 1,155.4 x 1,965.6 um, die 1,175.4 x 1,985.6 um (2.334 mm2). The top's core is
5,213.8 x 2,328.5 um (die 12.29 mm2) with the four partitions in a row, 29.9 um channels and a 450 um stem.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also
uses OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA, KLayout, ngspice
and Python 3, with the IHP SG13G2 PDK in $PDK_ROOT.

## Use

    make test

runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
partition's flow through placement with its floorplan and scan check, `signoff run --early` at both levels, and the
failing cases of the project's own checks (about 12 minutes). `make -j2 -k signoff` rebuilds both levels to GDS,
with the timing repair rounds on each routed database, runs `signoff run` at each level, the project's own
checks on the final netlists and the bench's stop-restart run on lines of 2,048 rows (`make stop-restart-full`,
about 70 s), in all about six hours on 15 cores, most of it the top's DRC; each level's verdict is kept in
build/signoff/NAME.status, and the target fails if either failed or the stop-restart run failed. Once both levels have passed, it builds the
hand-off views below. `make mtbf` repeats the synchronizer measurement (about two minutes). `make pin-maps
PART_RUN=... TOP_RUN=...` rewrites the integration guide's outline and pin tables from the signed-off databases.

## Hand-off views

`make views` writes the views that chip integration takes of each level into build/views/rdg_part/ and
build/views/rdg_top/. They come from the database that sign-off judged at each level (the flow variant named in
signoff/NAME.toml, eco at both levels), and none of them is committed. `make signoff` builds them at its end. On a
finished build the target alone takes about two and a half minutes with its defaults (VIEWS_JOBS=4 tool sessions
of VIEWS_THREADS=2 threads) and about three minutes with two sessions of one thread.

The table lists the views of a level NAME.

| View | File | Made from |
|---|---|---|
| Layout | NAME.gds | the flow's final GDS, with the banks and partitions merged |
| Abstract | NAME.lef | the partition's LEF that the top's sign-off reads, or write_abstract_lef at the top |
| Timing | NAME_slow.lib, NAME_typ.lib, NAME_fast.lib | the partition's views that the top's sign-off reads, or write_timing_model at the top |
| Netlist | NAME.v | write_verilog of the database, without fill |
| Parasitics | NAME_slow_1p08V_125C.spef and the typical and fast ones | sign-off's extraction at each corner |
| Constraints | NAME_func.sdc, NAME_shift.sdc | constraints/, read with the built tree and written by write_sdc |
| Manifest | NAME.manifest | the sha256 of every view, for sha256sum -c |

The top's timing views are written one corner a session from the flow's final constraints without set_driving_cell,
as the partition's are, but from sign-off's parasitics of each corner where the partition's use the flow's own
extraction. The committed constraints source sign-off's helper and count port budgets from the register nearest the
mean clock arrival. The hand-off SDC is plain SDC instead, with that register's clock pin as -reference_pin. The
pin is chosen with all three corners loaded, so one register serves every corner, and the header lists it with the
mean arrival that it stands for. Clock names, periods, uncertainties, derates and budgets are those of
constraints/.

Every text view opens with comment lines that name the commit (git describe and rev-parse) and the run (the
database path, its flow variant and the folder it was read from). The SPEF carries them as comments after its
*SPEF line. The GDS has no place for text, so the manifest carries its header and checksum.

Each level is then read back, and the target fails on any miss. The read-back checks that sign-off passed on
exactly these inputs (the checksums in its report.json), and that every view is present, listed in the manifest
and headed. The SDC may hold only SDC commands and object queries. KLayout reads the LEF and GDS, which must hold
one cell named as the database, of its die size, with every pin label on the database's pin shape. OpenSTA reads
the Liberty, netlist, SPEF and SDC in each mode and corner without a warning (it only warns of a name that matches
nothing), every loaded net must be annotated, and the worst setup and hold slack must agree with sign-off's within
5 ps. The top is timed there on the partition's hand-off Liberty, and its report sets these slacks beside the flat
check's results in build/checks where they exist. The top's own Liberty is read and its pins compared with the
netlist, but no level above it times it here. The reports are build/views/NAME_readback.rpt. `make views-fails`
runs the read-back on a LEF wider than the layout (tests/cases/rdg_part_wide.lef), on constraints that name a
missing port (tests/cases/rdg_part_func_missing_port.sdc) and on the committed constraints, which are no plain
SDC, and expects each to fail for its reason.

On the release build of a4688f6, the views of commit 9955df3 read back with no miss at either level, and each of
the twelve worst slacks of a level (two modes, three corners, setup and hold) agrees with sign-off's within 2 ps.
The next table sets the top, timed on the partition's Liberty, beside the top's sign-off and the flat check
(make checks-flat, a4688f6). Slacks are in ns.

| Mode, corner | Check | Top on the partition's Liberty | Top sign-off | Flat |
|---|---|---|---|---|
| func, slow | setup | +0.312 | +0.311 | -0.037 |
| func, slow | hold | +0.338 | +0.338 | +0.123 |
| func, fast | setup | +2.468 | +2.468 | +2.294 |
| func, fast | hold | +0.101 | +0.101 | -0.008 |
| shift, slow | setup | +5.800 | +5.800 | +5.579 |
| shift, slow | hold | +0.253 | +0.254 | +0.123 |
| shift, fast | setup | +7.191 | +7.191 | +7.159 |
| shift, fast | hold | +0.066 | +0.066 | -0.008 |

The flat column was read with the kit's own cell Liberty (revision 0.1.4), whereas the flow, sign-off and the
views read the platform's (revision 0.1.3). The flat check now reads the platform's, as sign-off does, and on the
same release build it gives +0.125 ns of setup (func, slow) and +0.042 ns of hold (fast), so the kit's slower cell
revision was the whole of the flat miss. The remaining difference of the setup lies in the port budgets: flat timing
counts them from the mean arrival of every core register, the partitions' included, while the top counts them from
its own registers, so the path from bf_ready into u_packetizer has less time flat.
