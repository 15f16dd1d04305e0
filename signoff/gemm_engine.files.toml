# gemm_engine, release 1.5: the synthesized netlist and the routed layout that both grades sign off

[files]
synth = "build/gemm_engine/synth/gemm_engine.v"
def = "build/gemm_engine/results/asap7/gemm_engine/base/6_final.def"
gds = "build/gemm_engine/results/asap7/gemm_engine/base/6_final.gds"
