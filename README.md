# Jacaranda-RDG

Jacaranda-RDG is the raw-data gather engine of a 64-element handheld ultrasound receive ASIC, in IHP SG13G2 at a
120 MHz core clock. Four hardened partitions (rdg_part, four 512x32 two-port SRAMs each) capture one 16-element
front-end group each into per-element sample rings and read them back at per-element delay addresses. The top
(rdg_top, two 512x64 single-port descriptor SRAMs) steers the samples into 32 aperture lanes and sends one depth row
per beat to the beamformer on a 466-bit valid/ready stream. Descriptors and control arrive over a register ring.

![Top level after detailed route and its repair rounds (top run 10)](runs/pictures/top_run10_routed.png)

The specification is doc/spec.rst, the port and register view doc/interface.rst, the synchronizer MTBF table
doc/mtbf.rst, and the design review table doc/design_review.rst. Implementation runs are recorded in runs/, the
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
| Mutants caught | the locked bars | pass at both levels | signoff run, a4688f6 |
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
- Specification case 3 of the second review: the specification's acceptance rule (section 6.3) refuses a line whose
  span bound exceeds 2,124 samples, whose age bound exceeds 220 samples, or whose rate could leave 0 to 4, with the
  reason in STATUS. The line sequencer still checks only the start spread, so the refusal checks of +test=errors fail
  until its RTL follows the rule.
- Mutant survivors that lose the reset of a register that every use loads first, and at the top survivors visible
  only in scan mode (for example a reset pipeline's scan_mode select), are listed by the mutants check and have no
  better test yet.

## RTL freeze

The RTL is ready to freeze: every line and branch is covered at both levels, the mutation bars are met, and no run
of either pass called for an RTL change; the open items above are in the clock trees, the floorplan and the
constraints. The one exception is case 3: the acceptance rule calls for a change of the line sequencer
(rtl/top/rdg_line_seq.sv) and its STATUS field. The partition core is 1,127.5 x 1,912.7 um (2.157 mm2, 1:1.70), which 52% utilization gives with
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
with the timing repair rounds on each routed database, runs `signoff run` at each level and the project's own
checks on the final netlists (about three hours on 15 cores); each level's verdict is kept in
build/signoff/NAME.status, and the target fails if either failed. `make mtbf` repeats the synchronizer measurement (about two minutes).
