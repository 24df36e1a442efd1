#!/usr/bin/env python3
# Base matrices of the IEEE 802.11 LDPC codes, typed from IEEE Std 802.11, the tables
# "Matrix prototypes for codeword block length n=648 bits, subblock size is Z = 27 bits",
# "Matrix prototypes for codeword block length n=1296 bits, subblock size is Z = 54 bits" and
# "Matrix prototypes for codeword block length n=1944 bits, subblock size is Z = 81 bits".
# Entry -1 is a zero block. Entry s is the identity shifted so that check row i of the block
# connects to bit column (i + s) mod z.

import sys

import numpy as np

LIFTING_SIZES = (27, 54, 81)
RATES = ("1/2", "2/3", "3/4", "5/6")
BLOCK_COLUMNS = 24
LAYER_COUNTS = {"1/2": 12, "2/3": 8, "3/4": 6, "5/6": 4}

BASE_MATRICES = {
    (27, "1/2"): (
        (0, -1, -1, -1, 0, 0, -1, -1, 0, -1, -1, 0, 1, 0, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1),
        (22, 0, -1, -1, 17, -1, 0, 0, 12, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1, -1, -1, -1, -1, -1),
        (6, -1, 0, -1, 10, -1, -1, -1, 24, -1, 0, -1, -1, -1, 0, 0, -1, -1, -1, -1, -1, -1, -1, -1),
        (2, -1, -1, 0, 20, -1, -1, -1, 25, 0, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1, -1, -1, -1),
        (23, -1, -1, -1, 3, -1, -1, -1, 0, -1, 9, 11, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1, -1, -1),
        (24, -1, 23, 1, 17, -1, 3, -1, 10, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1, -1),
        (25, -1, -1, -1, 8, -1, -1, -1, 7, 18, -1, -1, 0, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1),
        (13, 24, -1, -1, 0, -1, 8, -1, 6, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1),
        (7, 20, -1, 16, 22, 10, -1, -1, 23, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1, -1),
        (11, -1, -1, -1, 19, -1, -1, -1, 13, -1, 3, 17, -1, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1),
        (25, -1, 8, -1, 23, 18, -1, 14, 9, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0),
        (3, -1, -1, -1, 16, -1, -1, 2, 25, 5, -1, -1, 1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 0),
    ),
    (27, "2/3"): (
        (25, 26, 14, -1, 20, -1, 2, -1, 4, -1, -1, 8, -1, 16, -1, 18, 1, 0, -1, -1, -1, -1, -1, -1),
        (10, 9, 15, 11, -1, 0, -1, 1, -1, -1, 18, -1, 8, -1, 10, -1, -1, 0, 0, -1, -1, -1, -1, -1),
        (16, 2, 20, 26, 21, -1, 6, -1, 1, 26, -1, 7, -1, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1),
        (10, 13, 5, 0, -1, 3, -1, 7, -1, -1, 26, -1, -1, 13, -1, 16, -1, -1, -1, 0, 0, -1, -1, -1),
        (23, 14, 24, -1, 12, -1, 19, -1, 17, -1, -1, -1, 20, -1, 21, -1, 0, -1, -1, -1, 0, 0, -1, -1),
        (6, 22, 9, 20, -1, 25, -1, 17, -1, 8, -1, 14, -1, 18, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1),
        (14, 23, 21, 11, 20, -1, 24, -1, 18, -1, 19, -1, -1, -1, -1, 22, -1, -1, -1, -1, -1, -1, 0, 0),
        (17, 11, 11, 20, -1, 21, -1, 26, -1, 3, -1, -1, 18, -1, 26, -1, 1, -1, -1, -1, -1, -1, -1, 0),
    ),
    (27, "3/4"): (
        (16, 17, 22, 24, 9, 3, 14, -1, 4, 2, 7, -1, 26, -1, 2, -1, 21, -1, 1, 0, -1, -1, -1, -1),
        (25, 12, 12, 3, 3, 26, 6, 21, -1, 15, 22, -1, 15, -1, 4, -1, -1, 16, -1, 0, 0, -1, -1, -1),
        (25, 18, 26, 16, 22, 23, 9, -1, 0, -1, 4, -1, 4, -1, 8, 23, 11, -1, -1, -1, 0, 0, -1, -1),
        (9, 7, 0, 1, 17, -1, -1, 7, 3, -1, 3, 23, -1, 16, -1, -1, 21, -1, 0, -1, -1, 0, 0, -1),
        (24, 5, 26, 7, 1, -1, -1, 15, 24, 15, -1, 8, -1, 13, -1, 13, -1, 11, -1, -1, -1, -1, 0, 0),
        (2, 2, 19, 14, 24, 1, 15, 19, -1, 21, -1, 2, -1, 24, -1, 3, -1, 2, 1, -1, -1, -1, -1, 0),
    ),
    (27, "5/6"): (
        (17, 13, 8, 21, 9, 3, 18, 12, 10, 0, 4, 15, 19, 2, 5, 10, 26, 19, 13, 13, 1, 0, -1, -1),
        (3, 12, 11, 14, 11, 25, 5, 18, 0, 9, 2, 26, 26, 10, 24, 7, 14, 20, 4, 2, -1, 0, 0, -1),
        (22, 16, 4, 3, 10, 21, 12, 5, 21, 14, 19, 5, -1, 8, 5, 18, 11, 5, 5, 15, 0, -1, 0, 0),
        (7, 7, 14, 14, 4, 16, 16, 24, 24, 10, 1, 7, 15, 6, 10, 26, 8, 18, 21, 14, 1, -1, -1, 0),
    ),
    (54, "1/2"): (
        (40, -1, -1, -1, 22, -1, 49, 23, 43, -1, -1, -1, 1, 0, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1),
        (50, 1, -1, -1, 48, 35, -1, -1, 13, -1, 30, -1, -1, 0, 0, -1, -1, -1, -1, -1, -1, -1, -1, -1),
        (39, 50, -1, -1, 4, -1, 2, -1, -1, -1, -1, 49, -1, -1, 0, 0, -1, -1, -1, -1, -1, -1, -1, -1),
        (33, -1, -1, 38, 37, -1, -1, 4, 1, -1, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1, -1, -1, -1),
        (45, -1, -1, -1, 0, 22, -1, -1, 20, 42, -1, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1, -1, -1),
        (51, -1, -1, 48, 35, -1, -1, -1, 44, -1, 18, -1, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1, -1),
        (47, 11, -1, -1, -1, 17, -1, -1, 51, -1, -1, -1, 0, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1),
        (5, -1, 25, -1, 6, -1, 45, -1, 13, 40, -1, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1),
        (33, -1, -1, 34, 24, -1, -1, -1, 23, -1, -1, 46, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1, -1),
        (1, -1, 27, -1, 1, -1, -1, -1, 38, -1, 44, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1),
        (-1, 18, -1, -1, 23, -1, -1, 8, 0, 35, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0),
        (49, -1, 17, -1, 30, -1, -1, -1, 34, -1, -1, 19, 1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 0),
    ),
    (54, "2/3"): (
        (39, 31, 22, 43, -1, 40, 4, -1, 11, -1, -1, 50, -1, -1, -1, 6, 1, 0, -1, -1, -1, -1, -1, -1),
        (25, 52, 41, 2, 6, -1, 14, -1, 34, -1, -1, -1, 24, -1, 37, -1, -1, 0, 0, -1, -1, -1, -1, -1),
        (43, 31, 29, 0, 21, -1, 28, -1, -1, 2, -1, -1, 7, -1, 17, -1, -1, -1, 0, 0, -1, -1, -1, -1),
        (20, 33, 48, -1, 4, 13, -1, 26, -1, -1, 22, -1, -1, 46, 42, -1, -1, -1, -1, 0, 0, -1, -1, -1),
        (45, 7, 18, 51, 12, 25, -1, -1, -1, 50, -1, -1, 5, -1, -1, -1, 0, -1, -1, -1, 0, 0, -1, -1),
        (35, 40, 32, 16, 5, -1, -1, 18, -1, -1, 43, 51, -1, 32, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1),
        (9, 24, 13, 22, 28, -1, -1, 37, -1, -1, 25, -1, -1, 52, -1, 13, -1, -1, -1, -1, -1, -1, 0, 0),
        (32, 22, 4, 21, 16, -1, -1, -1, 27, 28, -1, 38, -1, -1, -1, 8, 1, -1, -1, -1, -1, -1, -1, 0),
    ),
    (54, "3/4"): (
        (39, 40, 51, 41, 3, 29, 8, 36, -1, 14, -1, 6, -1, 33, -1, 11, -1, 4, 1, 0, -1, -1, -1, -1),
        (48, 21, 47, 9, 48, 35, 51, -1, 38, -1, 28, -1, 34, -1, 50, -1, 50, -1, -1, 0, 0, -1, -1, -1),
        (30, 39, 28, 42, 50, 39, 5, 17, -1, 6, -1, 18, -1, 20, -1, 15, -1, 40, -1, -1, 0, 0, -1, -1),
        (29, 0, 1, 43, 36, 30, 47, -1, 49, -1, 47, -1, 3, -1, 35, -1, 34, -1, 0, -1, -1, 0, 0, -1),
        (1, 32, 11, 23, 10, 44, 12, 7, -1, 48, -1, 4, -1, 9, -1, 17, -1, 16, -1, -1, -1, -1, 0, 0),
        (13, 7, 15, 47, 23, 16, 47, -1, 43, -1, 29, -1, 52, -1, 2, -1, 53, -1, 1, -1, -1, -1, -1, 0),
    ),
    (54, "5/6"): (
        (48, 29, 37, 52, 2, 16, 6, 14, 53, 31, 34, 5, 18, 42, 53, 31, 45, -1, 46, 52, 1, 0, -1, -1),
        (17, 4, 30, 7, 43, 11, 24, 6, 14, 21, 6, 39, 17, 40, 47, 7, 15, 41, 19, -1, -1, 0, 0, -1),
        (7, 2, 51, 31, 46, 23, 16, 11, 53, 40, 10, 7, 46, 53, 33, 35, -1, 25, 35, 38, 0, -1, 0, 0),
        (19, 48, 41, 1, 10, 7, 36, 47, 5, 29, 52, 52, 31, 10, 26, 6, 3, 2, -1, 51, 1, -1, -1, 0),
    ),
    (81, "1/2"): (
        (57, -1, -1, -1, 50, -1, 11, -1, 50, -1, 79, -1, 1, 0, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1),
        (3, -1, 28, -1, 0, -1, -1, -1, 55, 7, -1, -1, -1, 0, 0, -1, -1, -1, -1, -1, -1, -1, -1, -1),
        (30, -1, -1, -1, 24, 37, -1, -1, 56, 14, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1, -1, -1, -1, -1),
        (62, 53, -1, -1, 53, -1, -1, 3, 35, -1, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1, -1, -1, -1),
        (40, -1, -1, 20, 66, -1, -1, 22, 28, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1, -1, -1),
        (0, -1, -1, -1, 8, -1, 42, -1, 50, -1, -1, 8, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1, -1),
        (69, 79, 79, -1, -1, -1, 56, -1, 52, -1, -1, -1, 0, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1),
        (65, -1, -1, -1, 38, 57, -1, -1, 72, -1, 27, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1),
        (64, -1, -1, -1, 14, 52, -1, -1, 30, -1, -1, 32, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1, -1),
        (-1, 45, -1, 70, 0, -1, -1, -1, 77, 9, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1),
        (2, 56, -1, 57, 35, -1, -1, -1, -1, -1, 12, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0),
        (24, -1, 61, -1, 60, -1, -1, 27, 51, -1, -1, 16, 1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 0),
    ),
    (81, "2/3"): (
        (61, 75, 4, 63, 56, -1, -1, -1, -1, -1, -1, 8, -1, 2, 17, 25, 1, 0, -1, -1, -1, -1, -1, -1),
        (56, 74, 77, 20, -1, -1, -1, 64, 24, 4, 67, -1, 7, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1, -1),
        (28, 21, 68, 10, 7, 14, 65, -1, -1, -1, 23, -1, -1, -1, 75, -1, -1, -1, 0, 0, -1, -1, -1, -1),
        (48, 38, 43, 78, 76, -1, -1, -1, -1, 5, 36, -1, 15, 72, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1),
        (40, 2, 53, 25, -1, 52, 62, -1, 20, -1, -1, 44, -1, -1, -1, -1, 0, -1, -1, -1, 0, 0, -1, -1),
        (69, 23, 64, 10, 22, -1, 21, -1, -1, -1, -1, -1, 68, 23, 29, -1, -1, -1, -1, -1, -1, 0, 0, -1),
        (12, 0, 68, 20, 55, 61, -1, 40, -1, -1, -1, 52, -1, -1, -1, 44, -1, -1, -1, -1, -1, -1, 0, 0),
        (58, 8, 34, 64, 78, -1, -1, 11, 78, 24, -1, -1, -1, -1, -1, 58, 1, -1, -1, -1, -1, -1, -1, 0),
    ),
    (81, "3/4"): (
        (48, 29, 28, 39, 9, 61, -1, -1, -1, 63, 45, 80, -1, -1, -1, 37, 32, 22, 1, 0, -1, -1, -1, -1),
        (4, 49, 42, 48, 11, 30, -1, -1, -1, 49, 17, 41, 37, 15, -1, 54, -1, -1, -1, 0, 0, -1, -1, -1),
        (35, 76, 78, 51, 37, 35, 21, -1, 17, 64, -1, -1, -1, 59, 7, -1, -1, 32, -1, -1, 0, 0, -1, -1),
        (9, 65, 44, 9, 54, 56, 73, 34, 42, -1, -1, -1, 35, -1, -1, -1, 46, 39, 0, -1, -1, 0, 0, -1),
        (3, 62, 7, 80, 68, 26, -1, 80, 55, -1, 36, -1, 26, -1, 9, -1, 72, -1, -1, -1, -1, -1, 0, 0),
        (26, 75, 33, 21, 69, 59, 3, 38, -1, -1, -1, 35, -1, 62, 36, 26, -1, -1, 1, -1, -1, -1, -1, 0),
    ),
    (81, "5/6"): (
        (13, 48, 80, 66, 4, 74, 7, 30, 76, 52, 37, 60, -1, 49, 73, 31, 74, 73, 23, -1, 1, 0, -1, -1),
        (69, 63, 74, 56, 64, 77, 57, 65, 6, 16, 51, -1, 64, -1, 68, 9, 48, 62, 54, 27, -1, 0, 0, -1),
        (51, 15, 0, 80, 24, 25, 42, 54, 44, 71, 71, 9, 67, 35, -1, 58, -1, 29, -1, 53, 0, -1, 0, 0),
        (16, 29, 36, 41, 44, 56, 59, 37, 50, 24, -1, 65, 4, 65, 52, -1, 4, -1, 73, 52, 1, -1, -1, 0),
    ),
}


def base_matrix(z, rate):
    return np.array(BASE_MATRICES[(z, rate)], dtype=np.int64)


def information_columns(rate):
    return BLOCK_COLUMNS - LAYER_COUNTS[rate]


def parity_check_matrix(base, z):
    rows, columns = base.shape
    matrix = np.zeros((rows * z, columns * z), dtype=np.uint8)
    lanes = np.arange(z)
    for row in range(rows):
        for column in range(columns):
            shift = base[row, column]
            if shift >= 0:
                matrix[row * z + lanes, column * z + (lanes + shift) % z] = 1
    return matrix


def rotate(vector, shift):
    # element i of the result is element (i + shift) mod z of the input
    return np.roll(vector, -int(shift), axis=-1)


def encode(base, z, information):
    # dual-diagonal parity: the first parity column follows from the sum of every row,
    # the others by walking down the staircase
    layers, columns = base.shape
    info_columns = columns - layers
    words = np.asarray(information, dtype=np.uint8).reshape(-1, info_columns, z)
    row_sums = np.zeros((words.shape[0], layers, z), dtype=np.uint8)
    for row in range(layers):
        for column in range(info_columns):
            shift = base[row, column]
            if shift >= 0:
                row_sums[:, row] ^= rotate(words[:, column], shift)

    first_shift = base[0, info_columns]
    middle = [row for row in range(1, layers - 1) if base[row, info_columns] >= 0][0]
    parity = np.zeros((words.shape[0], layers, z), dtype=np.uint8)
    total = np.bitwise_xor.reduce(row_sums, axis=1)
    parity[:, 0] = total
    parity[:, 1] = row_sums[:, 0] ^ rotate(parity[:, 0], first_shift)
    for row in range(1, layers - 1):
        parity[:, row + 1] = row_sums[:, row] ^ parity[:, row]
        if row == middle:
            parity[:, row + 1] ^= parity[:, 0]

    codewords = np.concatenate([words, parity], axis=1).reshape(words.shape[0], columns * z)
    return codewords


def structure_errors(base, z):
    errors = []
    layers, columns = base.shape
    info_columns = columns - layers
    if columns != BLOCK_COLUMNS:
        errors.append(f"{columns} block columns")
    if base.min() < -1 or base.max() >= z:
        errors.append("shift out of range")

    first = base[:, info_columns]
    used = [row for row in range(layers) if first[row] >= 0]
    if len(used) != 3 or used[0] != 0 or used[2] != layers - 1:
        errors.append(f"first parity column uses rows {used}")
    else:
        if first[0] != first[layers - 1]:
            errors.append("first parity column: first and last shifts differ")
        if first[used[1]] != 0:
            errors.append("first parity column: middle shift is not 0")

    for step in range(1, layers):
        column = base[:, info_columns + step]
        used = [row for row in range(layers) if column[row] >= 0]
        if used != [step - 1, step] or column[step - 1] != 0 or column[step] != 0:
            errors.append(f"parity column {info_columns + step} is off the staircase")

    for row in range(layers):
        if (base[row, :info_columns] >= 0).sum() == 0:
            errors.append(f"row {row} has no information block")
    return errors


def column_degrees(base):
    return (base >= 0).sum(axis=0)


def self_test(matrices, seed=1):
    generator = np.random.default_rng(seed)
    failures = []
    largest_degree = 0
    for (z, rate), rows in sorted(matrices.items(), key=lambda item: (item[0][0], RATES.index(item[0][1]))):
        base = np.array(rows, dtype=np.int64)
        label = f"z={z} rate {rate}"
        if base.shape[0] != LAYER_COUNTS[rate]:
            failures.append(f"{label}: {base.shape[0]} layers")
        errors = structure_errors(base, z)
        failures.extend(f"{label}: {error}" for error in errors)
        if errors:
            continue

        info_columns = base.shape[1] - base.shape[0]
        information = generator.integers(0, 2, size=(16, info_columns * z), dtype=np.uint8)
        codewords = encode(base, z, information)
        syndrome = (codewords.astype(np.int64) @ parity_check_matrix(base, z).T.astype(np.int64)) % 2
        if syndrome.any():
            failures.append(f"{label}: encoded word has a nonzero syndrome")
        if (codewords[:, :info_columns * z] != information).any():
            failures.append(f"{label}: encoder is not systematic")

        degrees = column_degrees(base)
        largest_degree = max(largest_degree, int(degrees.max()))
        edges = int((base >= 0).sum())
        print(f"{label:16s} layers {base.shape[0]:2d}  edges {edges:3d}  "
              f"largest column degree {degrees.max():2d}  syndrome {'zero' if not syndrome.any() else 'NONZERO'}")

    print(f"largest column degree over all matrices: {largest_degree}")
    if largest_degree > 12:
        failures.append(f"column degree {largest_degree} exceeds 12")
    return failures


def corrupted(matrices, text):
    # text is z,rate,row,column,value
    z, rate, row, column, value = text.split(",")
    key = (int(z), rate)
    rows = [list(row_values) for row_values in matrices[key]]
    rows[int(row)][int(column)] = int(value)
    changed = dict(matrices)
    changed[key] = tuple(tuple(row_values) for row_values in rows)
    return changed


def main(arguments):
    matrices = BASE_MATRICES
    if len(arguments) == 2 and arguments[0] == "--corrupt":
        matrices = corrupted(matrices, arguments[1])
    elif arguments:
        print("usage: ldpc_matrices.py [--corrupt z,rate,row,column,value]")
        return 2
    failures = self_test(matrices)
    for failure in failures:
        print("FAIL", failure)
    print("matrix self-test", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
