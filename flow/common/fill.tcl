# rows filled after routing with the fill of each threshold flavour; fill cells carry only the rails
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
