# the partition's tree starts at its clock pin, mid south edge, and has 200 ps of the 350 ps insertion limit
set insertion_budget_ps 200

# SLVT buffers took the partition's mean insertion from 387 to 338 ps at the slow corner
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# small leaf clusters, since the bank registers run up the channels between rams
set cluster_size 12
set cluster_diameter 20

# clock wires estimated on M5; the platform's figure is more than twice its resistance
set_wire_rc -clock -layer M5

# no hardened block below this level
set balance_block ""
