"""Functions of the release 1.2 top that revision B taps, by RTL register."""

# Registers drawn mostly 1 (True) or mostly 0, so that the decodes occur
BIASED = {
    "u_regfile.completed_count": True,
    "u_regfile.failed_count": True,
    "u_regfile.access_addr": False,
    "u_regfile.u_request_sync.stage2": True,
    "u_regfile.request_seen": True,
    "u_regfile.core_ack": False,
    "u_reset_ctrl.core_reset": False,
    "u_reset_ctrl.u_port_seen_sync.stage2": False,
}

# Partitions and SRAMs: their outputs are free values
BLACK_BOXES = ["dwe_lane", "dwe_peak", "fakeram"]


def functions(register, mask):
    def bit(name):
        return register(name)

    def low(value):
        return ~value & mask

    def address_is(value):
        result = mask
        for index in range(6):
            address = bit(f"u_regfile.access_addr[{index}]")
            result &= address if (value >> index) & 1 else low(address)
        return result

    def all_ones(name, width):
        result = mask
        for index in range(width):
            result &= bit(f"u_regfile.{name}[{index}]")
        return result

    write = bit("u_regfile.access_write")
    core_reset = bit("u_reset_ctrl.core_reset[0]")
    summary_done = bit("u_sequencer.summary_done")
    summary_failed = bit("u_sequencer.summary_failed")

    # An access that is performed in this cycle (no table address)
    pending = (bit("u_regfile.u_request_sync.stage2") & bit("u_regfile.request_seen")
               & low(bit("u_regfile.core_ack")) & low(core_reset)
               & low(bit("u_reset_ctrl.u_port_seen_sync.stage2")))

    return {
        "pending": pending,
        "access_write": write,
        "core_reset_n": low(core_reset),
        "errors_selected": address_is(3),
        "id_read_n": low(pending & low(write) & address_is(0)),
        "errors_write_n": low(pending & write & address_is(3)),
        "completed_low_ones_n": low(summary_done & low(summary_failed) & all_ones("completed_count", 15)),
        "failed_low_ones_n": low(all_ones("failed_count", 15)),
        "failed_count_enable": summary_done & summary_failed & low(core_reset),
    }
