# Jacaranda-RDG

Jacaranda-RDG is the raw-data gather engine of a 64-element handheld ultrasound receive ASIC, in IHP SG13G2 at a
120 MHz core clock. Four hardened partitions (rdg_part, four 512x32 two-port SRAMs each) capture one 16-element
front-end group each into per-element sample rings and read them back at per-element delay addresses. The top
(rdg_top, two 512x64 single-port descriptor SRAMs) steers the samples into 32 aperture lanes and sends one depth row
per beat to the beamformer on a 466-bit valid/ready stream. Descriptors and control arrive over a register ring.

The specification is doc/spec.rst, the port and register view doc/interface.rst, the synchronizer MTBF table
doc/mtbf.rst, and the design review table doc/design_review.rst.

## Status

No layout has been made yet. The RTL of both levels is complete at full size, and the top-level testbench passes
all eight runs at both levels.

| Target                                  | Limit            | Measured | Run, commit |
|-----------------------------------------|------------------|----------|-------------|
| Longest 2,048-deep line (bench)         | 6,400 core cycles | 6,267   | bench test=workload, this commit |
| Synchronizer MTBF, every crossing       | 100 years        | 1.1e14 years for all 24 together | mtbf/mtbf.py, this commit |
| Setup, hold, insertion delay, skew      | requirements     | not measured | |
| Partition utilization and outline       | 52%, 1:1.7       | not measured | |
| Static IR drop                          | 2.0% part, 1.0% top | not measured | |

Open: constraints, floorplan and flow, placement of both levels, scan, clock trees, routing and every layout check.
Nothing is signed off.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also
uses OpenROAD-flow-scripts, Yosys with read_slang, Verilator, ngspice and Python 3 with the IHP SG13G2 PDK in
$PDK_ROOT.

## Test

    make test

runs the reference model's tests and `signoff run --only lock,design,bench` at both levels. `make mtbf` repeats the
synchronizer measurement (about two minutes).
