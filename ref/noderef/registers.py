"""Register addresses used to load a node."""

BLOCKS_PER_SYNC = 0x01000
NEXT_SYNC_BSN_LOW = 0x01004
NEXT_SYNC_BSN_HIGH = 0x01008
DEADLINE = 0x01018
TABLE_ENTRY = 0x04000
TABLE_VERSION = 0x04200
TABLE_SWITCH_LOW = 0x04204
TABLE_SWITCH_HIGH = 0x04208
TABLE_CONTROL = 0x0420C
REQUANT_SHIFT = 0x09000
WEIGHT_STAGING = 0x0A000
WEIGHT_ROW_WRITE = 0x0A080
WEIGHT_CONTROL = 0x0A084
WEIGHT_SWITCH_LOW = 0x0A088
WEIGHT_SWITCH_HIGH = 0x0A08C

STATUS_OK = 0
STATUS_IN_RESET = 1
STATUS_TIMEOUT = 2
STATUS_BAD_ADDRESS = 3
STATUS_REFUSED = 4
STATUS_NO_CLOCK = 5

CONTROL_ARM = 1
CONTROL_ARMED = 1
CONTROL_DONE = 2
WEIGHT_ACTIVE_BANK = 4

# packetizer k
PACKETIZER_BASE = 0x0B000
PACKETIZER_STRIDE = 0x1000
PACKETIZER_FIELD_SELECT = 0x080
PACKETIZER_ENABLE = 0x084
DATAPATH_FIELDS = ["ip_total_length", "ip_identification", "ip_header_checksum", "udp_length",
                   "app_node", "app_flags", "app_missing", "app_bsn"]


def packetizer_field_offsets(fields):
    offsets = {}
    position = 0
    for name, size, _ in fields:
        offsets[name] = position
        position += 8 if size > 4 else 4
    return offsets
