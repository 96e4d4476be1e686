-f rtl/files.f
tb/icg_cell_model.sv
tb/model/sram_fault_pkg.sv
tb/model/fakeram_256x128.sv
tb/dde_ref_pkg.sv
tb/dde_stream_source.sv
tb/dde_pass_sink.sv
tb/dde_ftl_model.sv
tb/dde_readback_memory.sv
tb/dde_desc_sink.sv
tb/dde_axil_master.sv
tb/dde_top_tb.sv
