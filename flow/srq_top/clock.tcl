# the top's tree runs from the southwest corner to its registers, the context ram and the partition's
# clock gate, with 120 ps of the 350 ps insertion limit to the partition's pin
set insertion_budget_ps 120

# SLVT buffers, as in the partition
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# small leaf clusters, as in the partition
set cluster_size 12
set cluster_diameter 20

# clock wires estimated on M5; the platform's figure is more than twice its resistance
set_wire_rc -clock -layer M5

# the partition's registers sit behind its clock pin, by the insertion that its views report
set balance_block u_pf
