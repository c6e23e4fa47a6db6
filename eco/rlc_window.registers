# Registers whose next-state function the poll fix changed, added or removed. Each pattern names
# registers as the netlists do, without the cell suffix after '$'. A name found in both netlists is
# changed, one only in the new netlist is new, one only in the released database is removed.

# poll timer
u_poll.running
u_poll.remaining[*]
u_poll.poll_sn[*]
u_poll.expired
u_poll.pdu_poll
u_poll.poll_newer

# update pipeline
u_update.ack_sn[*]
u_update.ack_stop
u_update.poll_taken_q
u_update.d1_poll_diff[*]

# STATUS bit 0 reads a combinational function
u_cfg.read_data[0]
