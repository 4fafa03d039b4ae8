# Register bits where the patched RTL may differ from Release 1.1, one a line

# counters that keep an event beside a clear
u_link_n.crc_error_count[0]
u_link_n.nack_count[0]
u_link_n.replay_count[0]
u_link_e.crc_error_count[0]
u_link_e.nack_count[0]
u_link_e.replay_count[0]
u_link_s.crc_error_count[0]
u_link_s.nack_count[0]
u_link_s.replay_count[0]
u_link_w.crc_error_count[0]
u_link_w.nack_count[0]
u_link_w.replay_count[0]
u_local.host_errors[0]

# interrupt and read data of ID, IRQ_ENABLE[4] and EVENTS[4]
u_regs.u_ahb.ahb_irq
u_regs.u_ahb.ahb_hrdata[1]
u_regs.u_ahb.ahb_hrdata[4]

# HOST_ERROR event, new in Release 1.2
u_local.event_host_error
u_regs.u_core.event_levels[4]
u_regs.u_ahb.u_events_sync.stage1[4]
u_regs.u_ahb.u_events_sync.stage2[4]
u_regs.u_ahb.reg_irq_enable[4]
