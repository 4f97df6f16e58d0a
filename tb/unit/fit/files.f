tb/macros/fakeram7_256x34.v
tb/cells/ICGx2_ASAP7_75t_R.v
rtl/common/ofi_icg.sv
rtl/common/ofi_ram_256x34.sv
rtl/slice/ofi_fit_sums.sv
rtl/slice/ofi_fit_solve.sv
rtl/slice/ofi_div_flow.sv
rtl/slice/ofi_fit_queue.sv
rtl/slice/ofi_fit.sv
tb/unit/fit/tb_fit.sv
