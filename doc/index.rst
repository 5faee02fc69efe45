===========
Autonoe-HJE
===========

Autonoe-HJE is the radix-partitioned hash join engine of the database accelerator, built in ASAP7 for 1.1 GHz.
Its documents are these:

- *Autonoe-HJE specification*, the plan of the design with its floorplan and clocking,
- *Autonoe-HJE interface*, everything seen at the ports and registers,
- *Autonoe-HJE integration notes*, for the chip integrator,
- *Autonoe-HJE design review*, the findings on the plan and the runs that cover them,
- *Autonoe-HJE verification plan*, the testbench's runs and checks and the mutant analysis,
- *Autonoe-HJE release notes*, what each release holds and what is open in it.
