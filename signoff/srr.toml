# Malaga-SRR sign-off, base and ECO revisions
include = ["signoff/srr.limits.toml", "signoff/srr-$variant.toml"]
name = "srr-$variant"
# The timing audits of about 140,000 endpoints take close to an hour on this machine, which the
# default time-out cuts off under load
patience = 6

[vars]
variant = "base"
# Prefetch depth of the depth variant
depth = "7"

# Functional and scan-shift modes
[[mode]]
name = "func"
sdc = ["constraints/srr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srr_shift.sdc"]

# The kit ships only an empty stub of this macro
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after the first global placement"

# Reserved bits of the status stream, which the interface drives to zero
[[allow]]
what = "constant_output"
names = [
  "m_status_tdata[32]", "m_status_tdata[33]", "m_status_tdata[34]", "m_status_tdata[35]", "m_status_tdata[36]", "m_status_tdata[37]", "m_status_tdata[38]", "m_status_tdata[39]",
  "m_status_tdata[40]", "m_status_tdata[41]", "m_status_tdata[42]", "m_status_tdata[43]", "m_status_tdata[44]", "m_status_tdata[45]", "m_status_tdata[46]", "m_status_tdata[47]",
  "m_status_tdata[48]", "m_status_tdata[49]", "m_status_tdata[50]", "m_status_tdata[51]", "m_status_tdata[52]", "m_status_tdata[53]", "m_status_tdata[54]", "m_status_tdata[55]",
  "m_status_tdata[56]", "m_status_tdata[57]", "m_status_tdata[58]", "m_status_tdata[59]", "m_status_tdata[60]", "m_status_tdata[61]", "m_status_tdata[62]", "m_status_tdata[63]",
  "m_status_tdata[64]", "m_status_tdata[65]", "m_status_tdata[66]", "m_status_tdata[67]", "m_status_tdata[68]", "m_status_tdata[69]", "m_status_tdata[70]", "m_status_tdata[71]",
  "m_status_tdata[72]", "m_status_tdata[73]", "m_status_tdata[74]", "m_status_tdata[75]", "m_status_tdata[76]", "m_status_tdata[77]", "m_status_tdata[78]", "m_status_tdata[79]",
  "m_status_tdata[80]", "m_status_tdata[81]", "m_status_tdata[82]", "m_status_tdata[83]", "m_status_tdata[84]", "m_status_tdata[85]", "m_status_tdata[86]", "m_status_tdata[87]",
  "m_status_tdata[88]", "m_status_tdata[89]", "m_status_tdata[90]", "m_status_tdata[91]", "m_status_tdata[92]", "m_status_tdata[93]", "m_status_tdata[94]", "m_status_tdata[95]",
  "m_status_tdata[96]", "m_status_tdata[97]", "m_status_tdata[98]", "m_status_tdata[99]", "m_status_tdata[100]", "m_status_tdata[101]", "m_status_tdata[102]", "m_status_tdata[103]",
  "m_status_tdata[104]", "m_status_tdata[105]", "m_status_tdata[106]", "m_status_tdata[107]", "m_status_tdata[108]", "m_status_tdata[109]", "m_status_tdata[110]", "m_status_tdata[111]",
  "m_status_tdata[112]", "m_status_tdata[113]", "m_status_tdata[114]", "m_status_tdata[115]", "m_status_tdata[116]", "m_status_tdata[117]", "m_status_tdata[118]", "m_status_tdata[119]",
  "m_status_tdata[120]", "m_status_tdata[121]", "m_status_tdata[122]", "m_status_tdata[123]", "m_status_tdata[124]", "m_status_tdata[125]", "m_status_tdata[126]", "m_status_tdata[127]",
]
reason = "status and completion words carry fields of at most 32 bits, and the interface specification drives every bit above them to zero"
