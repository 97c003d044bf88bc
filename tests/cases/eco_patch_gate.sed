# Planted fault for the ECO netlist's equivalence: one NAND of the tick period's patch logic becomes an AND.
s/^\( *\)NAND2x1_ASAP7_75t_R \(\\u_timebase\.tick_period_patch_0276_ \)/\1AND2x2_ASAP7_75t_R \2/
