-f rtl/files.f
models/fakeram_256x128.v
models/fakeram_256x64.v
models/fakeram7_256x32.v
models/fakeram7_64x28.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
+define+INTERNAL_CHECKS
tb/rte_ref_model.sv
tb/rte_ahb_master.sv
tb/kinghorn_rte_tb.sv
