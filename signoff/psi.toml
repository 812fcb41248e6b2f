# psi sign-off configuration

include = "signoff/psi.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/psi/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/psi/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/psi/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/psi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/psi_shift.sdc"]

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_host_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through each domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_host_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the tester drives every register's reset from the pin, and it holds the pin still while it shifts"

# Crossing FIFOs between the host and sample clocks
[[crossing]]
scheme = "synchroniser"
from = [
  "u_host_link.u_command_fifo.write_gray", "u_host_link.u_command_fifo.write_binary[4]",
  "u_host_link.u_command_fifo.read_gray", "u_host_link.u_command_fifo.read_binary[4]",
  "u_host_link.u_response_fifo.write_gray", "u_host_link.u_response_fifo.write_binary[4]",
  "u_host_link.u_response_fifo.read_gray", "u_host_link.u_response_fifo.read_binary[4]",
]
reason = "Gray-coded FIFO pointers into psi_sync; synthesis merges the top Gray bit with the equal top bit of the binary count"

[[crossing]]
scheme = "qualified"
from = ["u_host_link.u_command_fifo.gen_entry[*].word", "u_host_link.u_response_fifo.gen_entry[*].word"]
reason = "FIFO words, read only when the synchronized write pointer shows them written"

# Reset requests between the domains
[[crossing]]
scheme = "synchroniser"
from = [
  "u_host_link.host_closed", "u_host_link.host_ack_down",
  "u_host_link.smp_closed", "u_host_link.smp_down", "u_host_link.smp_ready",
]
reason = "levels of the link handshake that tell each domain of the other's reset, each through psi_sync"

# Record bits that the format holds at zero
[[allow]]
what = "constant_output"
names = ["rec_data[125]", "rec_data[126]", "rec_data[127]"]
reason = "record flags bits 7:5 are zero by the record format"

[[allow]]
what = "constant_output"
names = ["rec_data[110]", "rec_data[111]"]
reason = "with RULES = 4 the rule number stops at 3, so the top two bits of its 4-bit field are zero"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after floorplan and the eight chains are stitched after global placement"

# Power feed points
# Placeholder until the chip's TopMetal2 strap pitch over the block is fixed. Until then the IR
# check feeds VDD and VSS over every TopMetal1 strap, which reads lower than the chip will see.
# The feed points then go here, one for each crossing of a TopMetal2 strap with a TopMetal1 pin:
# [power]
# sources.VDD = [["TopMetal1", X, Y], ...]
# sources.VSS = [["TopMetal1", X, Y], ...]
