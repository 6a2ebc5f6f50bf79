// Testbench sources: the cluster, the clock gate and memory models, then the bench
-f rtl/mxu_cluster.f
macros/ICGx1_ASAP7_75t_L.sv
macros/fakeram7_256x32.sv
macros/fakeregfile_64x64.sv
tb/mxu_bench_pkg.sv
tb/mxu_cluster_tb.sv
