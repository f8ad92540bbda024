read_verilog trial.v
synth -top trial -flatten
dfflibmap -liberty SEQ.lib -dont_use DFFHQx4*
abc -liberty SIMPLE_LVT_SS_nldm_211120.lib -liberty INVBUF_LVT_SS_nldm_220122.lib -liberty AO_LVT_SS_nldm_211120.lib -liberty OA_LVT_SS_nldm_211120.lib -D 1000
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean
write_verilog -noattr trial_syn.v
stat
