# Jacaranda-RDG

Jacaranda-RDG is the raw-data gather engine of a 64-element handheld ultrasound receive ASIC, in IHP SG13G2 at a
120 MHz core clock. Four hardened partitions (rdg_part, four 512x32 two-port SRAMs each) capture one 16-element
front-end group each into per-element sample rings and read them back at per-element delay addresses. The top
(rdg_top, two 512x64 single-port descriptor SRAMs) steers the samples into 32 aperture lanes and sends one depth row
per beat to the beamformer on a 466-bit valid/ready stream. Descriptors and control arrive over a register ring.

![Top level after detailed route and its repair round (top run 15, on partition run 21)](runs/pictures/top_run15_routed.png)

The specification is doc/spec.rst, the port and register view doc/interface.rst, the synchronizer MTBF table
doc/mtbf.rst, the design review table doc/design_review.rst, and the integration guide for the chip (outline,
pins, supply, clocks, resets, scan and hand-off views of both levels) doc/integration.rst. Implementation runs are recorded in runs/, the
stop-restart run in runs/stop_restart.rst.

## Status

**Partition signed off; top passes every check but DRC, whose deck run timed out; no clean build yet.** Partition
run 21 passed a whole `signoff run`. Top run 15's whole run passed 30 checks and failed on DRC only, because one
part of the kit's deck had not finished after the 180 minutes that the default patience allows (the GDS matched the
database; no DRC marker was reported or ruled out). The project's own checks pass on both: scan shift, four-state reset, flat timing
in both modes at both corners, flat clock trees and the floorplan targets. They were built stage by stage, each in
its own snapshot of the sources, by the flow's own steps. `make signoff` runs the same steps from an empty build
folder, but that clean build has not been made with this flow, so there is no release 1.0 yet.

* Partition run 21 (runs/part_10_clock_round.rst) continues run 20 with a clock round on the routed layout
  (`flow/scripts/eco_clock_part.tcl`): on sign-off's extraction it moved a branch buffer that the tree builder
  had stood 694 um from its leaves and put buffers ahead of early gated subtrees, which took the core registers
  from 2.363 to 3.267 ns to 2.582 to 2.983 ns. One repair round followed.
* Top run 15 (runs/top_11_bank_corridor.rst) found why run 14's global route overflowed: about 450 nets cross
  the corridor under each descriptor bank, where 100 um left about 370 tracks. The corridor is now 160 um and
  the die 5,233.8 x 2,409.0 um, and every north pin has a fixed place. The routed top read -0.054 ns at
  sign-off's corners and its repair round +0.358 ns.

The table gives each target with its measured figure, the run that made it and the commit of its flow.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Longest 2,048-deep line, at the span bound | 6,400 core cycles | 6,376 | bench test=workload, both sign-offs of this table |
| Synchronizer MTBF, each crossing | 100 years | 7.0e14 years or more; 1.1e14 for all 24 | mtbf/mtbf.py, c2a3a47 (no crossing since) |
| Line and branch coverage | 90% | 100% and 100% at both levels | both sign-offs of this table |
| Mutants caught | the locked bars | pass: top 30 of 30 and 18 of 20, partition 27 of 30 and 20 of 20 | both sign-offs of this table |
| Stop-restart, full 2,048-sample lines | no sample lost | 12 restarts, 12 first lines intact | make stop-restart-full, d99df49 |
| Partition sign-off, whole run | SIGNOFF PASS | **PASS**, 30 checks | part_10 run 21, e8583df |
| Partition setup / hold, both modes | 0 ns | +0.081 / +0.048 ns | part_10 run 21, e8583df |
| Partition clock slew, typical | 150 ps | 95 ps | part_10 run 21, e8583df |
| Partition static IR drop | 2.0% | 0.050% | part_10 run 21, e8583df |
| Partition DRC / LVS / antenna | clean | clean | part_10 run 21, e8583df |
| Partition power, test=workload | | 33.46 mW | part_10 run 21, e8583df |
| Partition outline | 1:1.7, at most 2.45 mm2 | 1,175.4 x 1,985.6 um die (1:1.689, 2.334 mm2) | make checks-targets, part run 21 |
| Partition utilization | 52% within 2 points | 51.4% at sign-off | make checks-targets, part run 21 |
| Partition repair rounds on the routed layout | at most one | three, and a clock round (see Open) | part_10 run 21, e8583df |
| Top sign-off, whole run | SIGNOFF PASS | **FAIL**: 30 checks pass, DRC deck timed out at 180 min (not judged) | top_11 run 15, 2c13eca |
| Top setup / hold, both modes | 0 ns | +0.358 / +0.101 ns | top_11 run 15, 2c13eca |
| Top static IR drop | 1.0% | 0.613% | top_11 run 15, 2c13eca |
| Top power, test=workload, with the partitions | | 197.2 mW | top_11 run 15, 2c13eca |
| Top DRC / LVS / antenna | clean | LVS and antenna clean; DRC not judged (time-out) | top_11 run 15, 2c13eca |
| Top outline | at most 13.0 mm2 | 5,233.8 x 2,409.0 um die (12.61 mm2) | top_11 run 15 |
| Top plain channels | 30 um | 29.9 um and 29.9 um | make checks-targets, top run 15 |
| Core clock insertion / skew, flat | 5.1 / 0.6 ns | 4.331 / 0.555 ns | make checks-flat, top run 15 on part run 21 |
| Word clock skew and window, flat | 0.5 ns, 2.0 to 2.5 ns | 0.372 ns, 2.102 to 2.482 ns | make checks-flat, top run 15 on part run 21 |
| Flat setup / hold, both modes | 0 ns | +0.081 / +0.048 ns | make checks-flat, top run 15 on part run 21 |
| Scan shift through every chain | all chains | all 25 pass | make checks-scan, top run 15 on part run 21 |
| No control output unknown after reset | none | none | make checks-xprop, top run 15 on part run 21 |

The own checks' lines are in runs/excerpts/checks_run15_21.txt and the partition's sign-off in
runs/excerpts/part_run21_signoff.txt.

## Open

signoff/pending is empty. What remains open:

- **Top DRC not judged.** The kit's deck part extra4 ran past 180 minutes on the 12.6 mm2 die while other runs
  shared the machine (top run 10's whole deck took 163 minutes on a smaller die). signoff/rdg_top.toml now sets
  patience = 5 (300 minutes); the top's whole sign-off has to be run again, and the clean build grows by up to an
  hour with it.
- **No clean `make signoff` and no release 1.0.** The figures above come from development runs. A clean build of
  the current flow takes about five hours and forty minutes on 15 cores (the partition to its last round about two
  hours, its sign-off one more, then the top's sign-off about two and a half), so it has to start at the beginning
  of a working session. In it the top is placed and routed on the partition's views from before its repair rounds,
  where run 15 used those of run 20, so its figures will be close to these but not equal. The partition's steps
  are those of runs 20 and 21, whose placement a rebuild on this machine gave again byte for byte.
- **Repair rounds at the partition: three, and a clock round.** The routed layout reads up to 0.8 ns worse than
  its global route, on a few long nets whose weak drivers the repair at global route did not see, and its register
  clock arrivals on the extraction differ from the tree step's estimate. The issue's aim of one round is not met.
  Partition run 22 tried the top's 50% slew margin at global route: the routed layout then read -0.491 ns where
  run 20 read -0.797, still short, and the flow keeps run 20's setting (runs/part_10_clock_round.rst).
- **The clock round's causes stay in the tree step**, which still stands a branch buffer at its H-tree tap and
  balances gated subtrees on placement estimates only.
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
5,213.8 x 2,389.0 um (die 12.61 mm2) with the four partitions in a row, 29.9 um channels, a 450 um stem and a
380 um band.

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
about 70 s), in all about five hours and forty minutes on 15 cores, most of it the partition's rounds and
the two DRC runs; each level's verdict is kept in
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

The views have not been built from partition run 21 and top run 15, since the read-back requires the top's
SIGNOFF PASS. The partition's views of run 21 read back with every item passing except those that wait on the top's
verdict, after the read-back learned to match a sign-off input by its resolved path (the runs named the variants
r21eco and r15eco, which build/ links as eco).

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
