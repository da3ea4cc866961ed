MODULES = 8
CORS = 4
ROWS = 32
LAYERS = 2
MODULE_COLUMNS = 64
COR_COLUMNS = 128
CHIP_COLUMNS = 512
PASSES = ROWS * LAYERS
LINK_DATA_BEATS = 32
UPLINK_DATA_BEATS = 64
HEADER_MARK = 0xDA5A


def pass_index(row, layer):
    return 2 * row + layer


def pass_row_layer(index):
    return index >> 1, index & 1


def pixel_index(layer, row, column):
    """COR and COR-local pixel index of a chip pixel."""
    return column // COR_COLUMNS, (layer * ROWS + row) * COR_COLUMNS + column % COR_COLUMNS


def slots_per_pass(lanes):
    return 2 * -(-MODULE_COLUMNS // lanes)
