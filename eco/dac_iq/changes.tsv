# ============================================================================
# changes.tsv : registers that the DAC I/Q change alters or adds
# ============================================================================
# register                 kind     anchor for a new register
u_dac.dac_i[*]             changed
u_dac.dac_q[*]             changed
u_apb.core_rdata[1]        changed
# Bit 0 reads OUT_ENABLE as before, but the equivalence check against the new
# synthesis finds its next state different from the release 1.1 layout's.
# Both agree with the RTL, so they part where the RTL leaves the read data
# free, and bit 0 takes the new synthesis's cone too.
u_apb.core_rdata[0]        changed
u_apb.core_rdata[2]        changed
u_apb.iq_swap              new      u_apb.out_enable
u_apb.q_negate             new      u_apb.out_enable
u_dac.swap_stage           new      u_dac.enable_stage
u_dac.negate_stage         new      u_dac.enable_stage
u_dac.swap_local           new      u_dac.enable_local
u_dac.negate_local         new      u_dac.enable_local
