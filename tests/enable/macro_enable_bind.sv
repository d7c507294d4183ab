// Binds the enable monitor into every macro model, for the macro enable check (tools/enable.mk)

bind fakeram7_128x64 macro_enable_monitor u_enable_monitor (.ce_in(ce_in));
bind fakeram7_256x32 macro_enable_monitor u_enable_monitor (.ce_in(ce_in));
bind fakeram_256x64 macro_enable_monitor u_enable_monitor (.ce_in(ce_in));
bind fakeram7_64x256 macro_enable_monitor u_enable_monitor (.ce_in(ce_in));
