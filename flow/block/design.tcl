# BLOCK
set design lombok_trs
set macros {fakeram_256x128 fakeregfile_64x64 fakeram7_256x32}

# FROZEN OUTLINE
# Core width and height (um) that 52% starting utilization at 1.4:1 gave from
# the netlist of the frozen RTL: 21,022 um2 of cells and 8,193 um2 of macros.
set frozen_core {280.476 200.340}
