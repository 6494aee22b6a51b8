# synthesis
set synth_period 1111
set synth_keep_cost 1000
# DFFASR is left free for the reset synchronisers, the only registers with an asynchronous set
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set synth_async_flops 4
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set synth_eco_modules {slc_hold_match}
