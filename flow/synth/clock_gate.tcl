# CLOCK GATES
# The RTL's latch and AND model the kit's ICG. slang elaborates one module per
# instance, so every instance is pointed at one shared module, which holds
# exactly one ICGx1 cell with the enable on ENA and the test enable on SE.
chtype -set trs_clock_gate {t:trs_clock_gate$*}
read_verilog -overwrite $::env(CLOCK_GATE_MAP)
hierarchy -check -top $::env(DESIGN_NAME)
select -assert-none {t:trs_clock_gate$*}
select -assert-count 1 trs_clock_gate/t:ICGx1_ASAP7_75t_L
select -assert-count 1 trs_clock_gate/c:*
