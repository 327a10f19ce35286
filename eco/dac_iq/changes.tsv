# ============================================================================
# changes.tsv : registers that the DAC I/Q change alters or adds
# ============================================================================
# register                 kind     anchor for a new register
u_dac.dac_i[*]             changed
u_dac.dac_q[*]             changed
u_apb.core_rdata[1]        changed
u_apb.core_rdata[2]        changed
u_apb.iq_swap              new      u_apb.out_enable
u_apb.q_negate             new      u_apb.out_enable
u_dac.swap_stage           new      u_dac.enable_stage
u_dac.negate_stage         new      u_dac.enable_stage
u_dac.swap_local           new      u_dac.enable_local
u_dac.negate_local         new      u_dac.enable_local
