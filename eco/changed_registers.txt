# Registers that the release 1.2 patch changes or adds
#
# Names are the synthesized flops' (RTL name and bit, without Yosys's type
# suffix), and * stands for any text. A Yosys equivalence run of each changed
# RTL module, released against patched, proved every other register's next
# state unchanged, and sign-off's equiv check proves the result again.
#
# The register block's handshake, state and read data change because 0x002C
# is core state with a value. csr_bresp is response_q, which drives both
# responses, and synthesis merges awready_q into wready_q.
changed u_csr/state_q[*]
changed u_csr/wready_q
changed u_csr/arready_q
changed u_csr/csr_bresp[1]
changed u_csr/csr_rdata[*]
changed u_edge_setup/order_edge
new u_csr/counter_clear[7]
new u_event_counters/skipped_jobs_count[*]
new u_die_table_control/entry_read
new u_transform/job_skip
new u_transform/out_skip
