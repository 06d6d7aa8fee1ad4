# Jacaranda-RDG

Jacaranda-RDG is the raw-data gather engine of a 64-element handheld ultrasound receive ASIC, in IHP SG13G2 at a
120 MHz core clock. Four hardened partitions (rdg_part, four 512x32 two-port SRAMs each) capture one 16-element
front-end group each into per-element sample rings and read them back at per-element delay addresses. The top
(rdg_top, two 512x64 single-port descriptor SRAMs) steers the samples into 32 aperture lanes and sends one depth row
per beat to the beamformer on a 466-bit valid/ready stream. Descriptors and control arrive over a register ring.

![Top level after detailed route, on early partition views (top run 06)](runs/pictures/top_run06_routed.png)

The specification is doc/spec.rst, the port and register view doc/interface.rst, the synchronizer MTBF table
doc/mtbf.rst, and the design review table doc/design_review.rst. Implementation runs are recorded in runs/.

## Status

**Not signed off.** The RTL, testbench, model and constraints are complete at full size, and both levels have been
taken through placement and clock tree with their targets met. The top has been routed with no router marker on
views of the partition's clock-tree database (top run 06). The partition was routed to GDS on a guide that overflows
over its banks, and its first whole `signoff run` passes the function, logic, power and IR checks but fails routing,
antenna, slack, electrical, clock slew and LVS on that layout. A floorplan variant that removes the overflow has been
judged at global route (part_05_routable_floorplan) and is the next pass's starting point.

The table gives each target with its measured figure, the run that made it and the commit of the sources.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Longest 2,048-deep line | 6,400 core cycles | 6,267 | bench test=workload, c2a3a47 |
| Synchronizer MTBF, each crossing | 100 years | 7.0e14 years or more; 1.1e14 for all 24 | mtbf/mtbf.py, c2a3a47 |
| Line and branch coverage | 90% | 100% and 100% at both levels | signoff --only coverage, c2a3a47 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | partition 27 / 20, top 29 / 18 | signoff --only mutants, c2a3a47 |
| Partition placed setup, core / word (slow) | -0.42 / -0.63 ns | -0.10 / +3.19 ns | part_01_placed_repair, 329fb5c |
| Partition core insertion / skew | 5.1 / 0.6 ns | 2.81 / 0.55 ns (placement parasitics) | part_02_clock_trees, 329fb5c |
| Partition word insertion / skew, every sink 2.0 to 2.5 ns | 4.6 / 0.5 ns | 2.47 / 0.45 ns, sinks 2.02 to 2.47 ns | part_02_clock_trees, 329fb5c |
| Each bank's B_CLK no later than its capture flops | 0 ns or earlier | 0.011 to 0.187 ns earlier | part_02_clock_trees, 329fb5c |
| Partition outline and utilization | 1:1.7, 52% | 1,127.5 x 1,912.7 um core (1:1.70), 52.5% placed, 56.7% final | part_01, part_06_first_signoff, a556947 |
| Partition global route overflow | 0 | 2,508 edges (0 in the routable variant) | part_03, part_05, ca37b15 |
| Partition routed, sign-off (whole run) | SIGNOFF PASS | 21 checks pass; antenna, DRC (265), LVS (1 short), slack (-4.65 / -0.60 ns), clocks, electrical fail, routing open | part_04, signoff run on 6_final, a556947 |
| Partition static IR drop | 2.0% | 0.11% (VDD and VSS) | signoff ir on 6_final, a556947 |
| Top placed setup, core (slow) | -0.42 ns | +0.26 ns | top run 05, runs/excerpts/top_run05_placed_paths.txt, 329fb5c |
| Top core insertion, flat estimate | 5.1 ns | 4.70 ns | top_03_clock_balance, 329fb5c |
| Top global route overflow / router markers | 0 / 0 | 0 / 0 | top_04, top_06, a556947 |
| Top setup / hold, flow final report | 0 ns | +0.214 / -0.028 ns | top_06_route_final, a556947 |
| Top setup / hold at sign-off (partial run, early views) | 0 ns | -0.242 / -0.025 ns func, -2.27 ns shift | top_06_route_final, a556947 |
| Top plain channels | 30 um | 30.4 um (P0/P1), 29.9 um (P2/P3) | make checks-targets on placed top |
| Top static IR drop | 1.0% | not measured by signoff yet | |

## Open

Each miss stands in signoff/pending with its figure. In short:

- The partition's bounded detailed route ends near 2,850 violations over the banks (part_04_detailed_route). The
  routable floorplan (part_05) has no overflow at global route but misses hold by 0.20 ns at a few bank inputs.
- The top was built on the partition's early views, so it has no GDS, DRC or LVS yet. Run 05's partial sign-off
  failed setup into a descriptor bank, shift-mode hold on the partitions' word inputs (the partition views are
  written in functional mode), slew on the unbuffered `scan_mode`, capacitance and one clock fanout; run 06 carries
  fixes for all but the shift-mode hold and the `scan_mode` slew. The top synthesizes to 20,918 logic cells (ceiling
  34,000); placement and routing add 6,447 repair buffers, 1,120 clock buffers and 1,501 antenna diodes, to 35,137
  placed cells.
- Flat timing and the clock targets of the project's own checks need routed parasitics of both levels.

## RTL freeze

The RTL is ready to freeze: every line and branch is covered at both levels, the mutation bars are met, and no
run of the first pass calls for an RTL change. The partition core is 1,127.5 x 1,912.7 um (2.157 mm2, 1:1.70) at
52% utilization, with 602,700 um2 of banks and 619,000 um2 of standard cells after the clock tree; its die is
about 1,148 x 1,936 um. The top's core is 5,288 x 2,336 um with the four partitions in a row, 30 um channels and
a 450 um stem.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also
uses OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA, ngspice and
Python 3, with the IHP SG13G2 PDK in $PDK_ROOT.

## Use

    make test

runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
partition's flow through placement with its floorplan and scan check, `signoff run --early` at both levels, and the
failing cases of the project's own checks. `make -k signoff` rebuilds both levels to GDS, runs `signoff run` at each
level and the project's own checks (hours). `make mtbf` repeats the synchronizer measurement (about two minutes).
