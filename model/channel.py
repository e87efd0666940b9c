"""Rayleigh 4x4 256-QAM workload in the detector's fixed-point format."""

import math

import numpy as np

from kohuhu_model import LEVELS, fits_signed, value

STREAMS = 4
FRACTION_BITS = 7
FIXED_ONE = 1 << FRACTION_BITS
SYMBOL_ENERGY = 170.0
SIGNAL_POWER = STREAMS * SYMBOL_ENERGY


class FixedPointOverflow(ValueError):
    pass


def real_channel(complex_rows):
    size = 2 * STREAMS
    matrix = [[0.0] * size for _ in range(size)]
    for row in range(STREAMS):
        for column in range(STREAMS):
            real, imag = complex_rows[row][column]
            matrix[row][column] = real
            matrix[row][column + STREAMS] = -imag
            matrix[row + STREAMS][column] = imag
            matrix[row + STREAMS][column + STREAMS] = real
    return matrix


def gram_schmidt(matrix):
    """Modified Gram-Schmidt in plain floats, so the result does not depend on the BLAS build."""
    size = len(matrix)
    columns = [[matrix[row][column] for row in range(size)] for column in range(size)]
    basis = []
    upper = [[0.0] * size for _ in range(size)]
    for column in range(size):
        vector = columns[column][:]
        for previous, direction in enumerate(basis):
            projection = math.fsum(direction[row] * vector[row] for row in range(size))
            upper[previous][column] = projection
            vector = [vector[row] - projection * direction[row] for row in range(size)]
        norm = math.sqrt(math.fsum(component * component for component in vector))
        upper[column][column] = norm
        basis.append([component / norm for component in vector])
    return basis, upper


def rotate(basis, received):
    return [math.fsum(direction[row] * received[row] for row in range(len(received)))
            for direction in basis]


def quantize(number):
    fixed = math.floor(number * FIXED_ONE + 0.5)
    if not fits_signed(fixed, 16):
        raise FixedPointOverflow(f"{number} does not fit 16 bits at {FIXED_ONE} LSB per unit")
    return fixed


class Channel:
    def __init__(self, generator):
        draws = generator.standard_normal((STREAMS, STREAMS, 2)) * math.sqrt(0.5)
        self.complex_rows = [[(float(draws[row, column, 0]), float(draws[row, column, 1]))
                              for column in range(STREAMS)] for row in range(STREAMS)]
        self.matrix = real_channel(self.complex_rows)
        self.basis, self.upper = gram_schmidt(self.matrix)
        self.rows = []
        for row in range(LEVELS):
            fixed = [quantize(self.upper[row][column]) if column >= row else 0
                     for column in range(LEVELS)]
            fixed[row] = max(1, fixed[row])
            self.rows.append(fixed)

    def receive(self, generator, snr_db):
        indices = [int(index) for index in generator.randint(0, 16, LEVELS)]
        sigma = math.sqrt(SIGNAL_POWER / 10 ** (snr_db / 10) / 2)
        noise = generator.standard_normal(LEVELS) * sigma
        received = [math.fsum(self.matrix[row][column] * value(indices[column])
                              for column in range(LEVELS)) + float(noise[row])
                    for row in range(LEVELS)]
        y = [quantize(component) for component in rotate(self.basis, received)]
        return indices, y


def make_generator(seed):
    # RandomState keeps its streams across numpy releases, and the committed cases
    # depend on that, so do not move to default_rng.
    return np.random.RandomState(seed)
