include = ["signoff/orpiment_gob.limits.toml", "signoff/orpiment_gob_common.toml"]
design = "design.json"

# The flow's build folder; a trial layout elsewhere is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# Hand-off views, committed and built again by make views
[[rebuilt]]
committed = "views/orpiment_gob.lef"
built = "$flow/views/orpiment_gob.lef"

[[rebuilt]]
committed = "views/orpiment_gob_*.lib"
built = "$flow/views/orpiment_gob_*.lib"

# Structure
[[allow]]
what = "constant_output"
names = ["m_index_tdata[102]", "m_index_tdata[103]", "m_index_tdata[104]", "m_index_tdata[105]", "m_index_tdata[106]", "m_index_tdata[107]", "m_index_tdata[108]", "m_index_tdata[109]", "m_index_tdata[110]", "m_index_tdata[111]", "m_index_tdata[112]", "m_index_tdata[113]", "m_index_tdata[114]", "m_index_tdata[115]", "m_index_tdata[116]", "m_index_tdata[117]", "m_index_tdata[118]", "m_index_tdata[119]", "m_index_tdata[120]", "m_index_tdata[121]", "m_index_tdata[122]", "m_index_tdata[123]", "m_index_tdata[124]", "m_index_tdata[125]", "m_index_tdata[126]", "m_index_tdata[127]"]
reason = "bits 127 to 102 of an index beat are reserved and always 0, so that the beat keeps the 128-bit width of the other streams"
