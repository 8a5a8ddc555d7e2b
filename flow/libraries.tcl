# CORNERS
define_corners slow fast
set cell_libraries $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty -corner slow $cell_libraries/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libraries/sky130_fd_sc_hd__ff_n40C_1v95.lib

# The SRAM has a typical view only, which serves both corners under the SDC's wider derate.
set sram_library $::env(HCA_BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty -corner slow $sram_library
read_liberty -corner fast $sram_library
