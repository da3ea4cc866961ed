from .arith import crosstalk, interpolate, linearity, offset_gain, unpack_entry
from .geometry import CHIP_COLUMNS, COR_COLUMNS, CORS, LAYERS, MODULE_COLUMNS, ROWS, pixel_index

# window order NW, N, NE, W, E, SW, S, SE
NEIGHBOUR_STEPS = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))


def calibrate(samples, ingress_bad, calibration):
    """Offset and gain of every pixel: corrected[layer][row][column] = (y, bad)."""
    corrected = []
    for layer in range(LAYERS):
        plane = []
        for row in range(ROWS):
            line = []
            for column in range(CHIP_COLUMNS):
                cor, pixel = pixel_index(layer, row, column)
                entry = calibration[cor][pixel]
                if entry is None:
                    raise ValueError(f"calibration of COR {cor} pixel {pixel} was never written")
                cal_bad, gain, offset = unpack_entry(entry)
                y = offset_gain(samples[layer][row][column], offset, gain)
                line.append((y, bool(cal_bad) or ingress_bad[layer][row][column]))
            plane.append(line)
        corrected.append(plane)
    return corrected


def window(plane, row, column):
    """Eight neighbours of a pixel within its layer, None where missing."""
    neighbours = []
    for row_step, column_step in NEIGHBOUR_STEPS:
        r = row + row_step
        c = column + column_step
        if 0 <= r < ROWS and 0 <= c < CHIP_COLUMNS:
            neighbours.append(plane[r][c])
        else:
            neighbours.append(None)
    return neighbours


def process_reading(samples, ingress_bad, calibration, crosstalk_k, lin):
    """Output samples[layer][row][column] and the no-good-neighbour count per COR."""
    corrected = calibrate(samples, ingress_bad, calibration)
    nogood = [0] * CORS
    output = []
    for layer in range(LAYERS):
        plane = corrected[layer]
        rows = []
        for row in range(ROWS):
            line = []
            for column in range(CHIP_COLUMNS):
                neighbours = window(plane, row, column)
                v, no_good = interpolate(plane[row][column], neighbours)
                if no_good:
                    nogood[column // COR_COLUMNS] += 1
                x = crosstalk(v, neighbours, crosstalk_k)
                line.append(linearity(x, lin[column // MODULE_COLUMNS]))
            rows.append(line)
        output.append(rows)
    return output, nogood
