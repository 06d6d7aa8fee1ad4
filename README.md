# Jacaranda-RDG

Jacaranda-RDG is the raw-data gather engine of a 64-element handheld ultrasound receive ASIC, in IHP SG13G2 at a
120 MHz core clock. Four hardened partitions (rdg_part, four 512x32 two-port SRAMs each) capture one 16-element
front-end group each into per-element sample rings and read them back at per-element delay addresses. The top
(rdg_top, two 512x64 single-port descriptor SRAMs) steers the samples into 32 aperture lanes and sends one depth row
per beat to the beamformer on a 466-bit valid/ready stream. Descriptors and control arrive over a register ring.

![Top level after detailed route and its repair rounds (top run 10)](runs/pictures/top_run10_routed.png)

The specification is doc/spec.rst, the port and register view doc/interface.rst, the synchronizer MTBF table
doc/mtbf.rst, the design review table doc/design_review.rst, and the integration guide for the chip (outline,
pins, supply, clocks, resets, scan and hand-off views of both levels) doc/integration.rst. Implementation runs are recorded in runs/, the
stop-restart run in runs/stop_restart.rst.

## Status

**Both levels are signed off by `signoff` (SIGNOFF PASS); two targets and the flat timing, which the project's
own checks judge, are still missed.** Both levels are routed to GDS at full size by `make signoff` from committed
files. The partition's whole `signoff run` passes 29 checks (part_07_route, run 16), the top's 31, with DRC and
LVS clean on the merged GDS (top_08_release, run 10). The own checks find the core clock's flat skew, the
partition's final utilization, and a few picoseconds of flat setup and hold inside one partition short. The
figures below come from the release build of commit a4688f6 (the partition's flow inputs have not changed since
b54ab7a).

The table gives each target with its measured figure, the run that made it and the commit of the sources.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Longest 2,048-deep line | 6,400 core cycles | 6,267 | bench test=workload, a4688f6 |
| Synchronizer MTBF, each crossing | 100 years | 7.0e14 years or more; 1.1e14 for all 24 | mtbf/mtbf.py, c2a3a47 |
| Line and branch coverage | 90% | 100% and 100% at both levels | signoff run, a4688f6 |
| Mutants caught | the locked bars | pass at both levels, top 30 of 30 and 18 of 20, partition 27 of 30 and 20 of 20 | signoff run, 2268046 |
| Partition sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 checks | part_07 run 16, a4688f6 |
| Partition setup / hold (slow / fast) | 0 ns | +0.131 / +0.053 ns | part_07 run 16 |
| Partition static IR drop, VDD / VSS | 2.0% | 0.135% / 0.097% | part_07 run 16 |
| Partition DRC / LVS / antenna | clean | clean | part_07 run 16 |
| Partition power, test=workload | | 40.52 mW | part_07 run 16 |
| Partition outline | 1:1.7 | 1,148.0 x 1,936.5 um die (1:1.687) | make checks-targets, a4688f6 |
| Partition utilization | 52% | 50.4% at the floorplan, 57.2% at sign-off (miss) | make checks-targets, a4688f6 |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 31 checks | top run 10, a4688f6 |
| Top setup / hold (slow / fast) | 0 ns | +0.311 / +0.066 ns | top run 10 |
| Top static IR drop, VDD / VSS | 1.0% | 0.65% / 0.60% | top run 10 |
| Top power, test=workload | | 222.2 mW | top run 10 |
| Top plain channels | 30 um | 29.9 um and 29.9 um | make checks-targets, a4688f6 |
| Core clock insertion / skew, flat | 5.1 / 0.6 ns | 4.02 / 0.863 ns (skew misses) | make checks-targets, a4688f6 |
| Word clock insertion / skew, flat | 4.6 / 0.5 ns | 2.34 / 0.303 ns | make checks-targets, a4688f6 |
| Every word sink, flat | 2.0 to 2.5 ns | 2.03 to 2.34 ns | make checks-targets, a4688f6 |
| Flat timing, both modes, slow and fast | 0 ns | setup -0.037 ns (func, slow), hold -0.008 ns (fast, both modes); shift slow passes | make checks-flat, a4688f6 |
| Scan shift through every chain | all chains | all pass (partition, top, whole) | make checks-scan, a4688f6 |
| No control output unknown after reset | none | none of 59 | make checks-xprop, a4688f6 |

## Open

Each miss stands in signoff/pending with its figure. In short:

- Flat core clock skew is 0.863 ns against 0.6: the top's own registers are clocked at 3.16 ns and the partitions'
  at up to 4.02 ns, and the partition alone spreads 0.610 ns (which its own sign-off does not judge; it judges the
  port registers, 0.157 ns). The next pass needs a partition core tree under 0.5 ns and the top's register tree
  delayed to the partitions' mean.
- Flat timing misses setup by 0.037 ns inside u_part1 and hold by 0.008 ns into u_part1's descriptor input; both
  levels meet their own sign-off. The partition needs more setup margin against the top's core tree.
- The partition's utilization at sign-off is 57.2% against 52% (within 5 points): the clock tree, repairs, antenna
  diodes and three repair rounds add 7 points to the floorplan's 50.4%.
- The top's shift-mode hold on the word bus is repaired only in its third repair round; the next pass should carry
  that minimum in the top's flow constraints from the start.
- The line sequencer changed after the release build, for specification case 3 of the second review and finding 3
  of the review of the acceptance rule (design review, section 3). It refuses a line by the acceptance rule
  (specification, section 6.3) with the reasons in STATUS, and binds every group of a line to one shot. The signed-off
  top of run 10 holds the line sequencer from before the change, so the top must be built and signed off again; the
  partition is unchanged. Synthesized alone with Yosys, the new line sequencer has 359 more flops and 4,326 more
  cells (about 53,700 um2, from 36,400), most of them in its 11 x 16-bit multiplier, and its longest path is 6.0 ns
  at the slow corner.
- Five mutants of the sign-off draw survive, each argued in the Jacaranda-RDG top-level testbench, section 6. The
  partition's three lost resets reach no port of rdg_top, but two of them (the shot receiver's refill count, and
  shot_valid of the word capture in scan mode) are read before their first load and stand without a test. The
  top's survivor in a reset pipeline's scan_mode select is caught by the scan reset run, and a bank read enabled in
  scan mode still survives.

## RTL freeze

The RTL is ready to freeze: every line and branch is covered at both levels, the mutation bars are met, and the open
items above are in the clock trees, the floorplan and the constraints. The one RTL change since the release build is
that of the line sequencer (rtl/top/rdg_line_seq.sv), the registers and the top, for the acceptance rule and the shot
set. The partition core is 1,127.5 x 1,912.7 um (2.157 mm2, 1:1.70), which 52% utilization gives with
602,600 um2 of banks; its die is 1,148.0 x 1,936.5 um. The top's core is 5,104.3 x 2,279.3 um (11.61 mm2, die
11.78 mm2) with the four partitions in a row, 29.9 um channels and a 450 um stem.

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
about 70 s), in all about three hours on 15 cores; each level's verdict is kept in build/signoff/NAME.status, and
the target fails if either failed or the stop-restart run failed. Once both levels have passed, it builds the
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
