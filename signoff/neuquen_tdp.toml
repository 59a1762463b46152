include = "signoff/neuquen_tdp.limits.toml"
design = "design.json"

# the routed design as the flow builds it (base), or after the ECO stage on it (eco)
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/neuquen_tdp/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/neuquen_tdp/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/neuquen_tdp/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched to the RTL's scan ports after global placement"

[[retimed]]
registers = ["gradient.motion.seed[9]", "dispatch.pixel_data[57]", "dispatch.pixel_data[58]", "dispatch.pixel_data[59]"]
reason = "the motion estimator's seed[9] has the next state 1 for every mantissa, and the record's A12 bits 19 to 17 (the nets dispatch.pixel_data[59:57]) load the same value as its bit 16, the sign (SAT proofs on the RTL, tests/constant_bits), so synthesis removes the first and merges the others into bit 16, while the RTL keeps them as registers"

[[allow]]
what = "constant_output"
names = ["result_data[57]", "result_data[58]", "result_data[59]", "result_data[60]", "result_data[61]",
  "result_data[62]", "result_data[63]", "halo_west_out_data[26]", "halo_east_out_data[26]"]
reason = "result flag bits 15:9 are zero by the result format, and bit 26 of a halo word is zero in every word type"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode passes both reset pins around their synchronisers, and the pins are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["configuration.write_acknowledge", "ring.write_request"]
reason = "the four-phase request and acknowledge of a configuration write, each through a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["config_reset_sync.meta", "config_reset_sync.synced", "ring_reset_sync.meta", "ring_reset_sync.synced"]
modes = ["func"]
reason = "the ring reset pin, asynchronous, released through the ring and configuration reset synchronisers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["config_reset_sync.meta", "config_reset_sync.synced", "core_reset_sync.meta", "core_reset_sync.synced"]
modes = ["func"]
reason = "the core reset pin, asynchronous, released through the core and configuration reset synchronisers"

[[crossing]]
scheme = "reset"
from = ["config_reset_sync.synced"]
reason = "the configuration reset, released in the core domain, also clears the ring side's handshake registers"

[[crossing]]
scheme = "qualified"
from = ["ring.write_address", "ring.write_data"]
reason = "address and data hold registers of a write change only while request and acknowledge are both low, and the core loads them on the synchronised request"

# The kit's extra DRC rules take two of the sign-off run's two and a quarter hours on this die. A release of over
# 10,000 cells leaves them out, and so does this configuration. Run full_05 passed them on the base database; each
# later run's record in runs/ says whether they were run on its database.
[decks]
extra_rules = false
