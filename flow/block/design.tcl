# BLOCK
set design lombok_trs
set macros {fakeram_256x128 fakeregfile_64x64 fakeram7_256x32}
