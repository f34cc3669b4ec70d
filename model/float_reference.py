import cmath

TAPS = 8
STATES = 8
TRACEBACK = 32

SYMBOLS = tuple(cmath.exp(1j * cmath.pi * j / 4) for j in range(STATES))


def regressor(new_symbol, history, n):
    x = [SYMBOLS[new_symbol]]
    for k in range(1, TAPS):
        x.append(SYMBOLS[history[k - 1]] if k <= n else 0j)
    return x


def predict(h, x):
    return sum(h[k].conjugate() * x[k] for k in range(TAPS))


def rls_update(r, h, matrix, x, forgetting):
    pi = [sum(matrix[i][k] * x[k] for k in range(TAPS)) for i in range(TAPS)]
    d = forgetting + sum((x[i].conjugate() * pi[i]).real for i in range(TAPS))
    k = [value / d for value in pi]
    e = r - predict(h, x)
    new_h = [h[i] + k[i] * e.conjugate() for i in range(TAPS)]
    # upper triangle mirrored and a real diagonal, as the fixed-point update stores it
    new_matrix = [[0j] * TAPS for _ in range(TAPS)]
    for i in range(TAPS):
        for column in range(i, TAPS):
            value = (matrix[i][column] - k[i] * pi[column].conjugate()) / forgetting
            if column == i:
                value = complex(value.real, 0.0)
            new_matrix[i][column] = value
            new_matrix[column][i] = value.conjugate()
    return new_h, new_matrix


def equalize_burst(samples, shift=6, delta=4.0, preamble=0):
    """Decisions for a burst of (r, known, known_value) samples, r complex."""
    forgetting = 1.0 - 2.0 ** -shift
    taps = [[0j] * TAPS for _ in range(STATES)]
    matrices = [[[delta if i == k else 0j for k in range(TAPS)] for i in range(TAPS)] for _ in range(STATES)]
    histories = [[0] * (TAPS - 1) for _ in range(STATES)]
    path_metrics = [0.0] * STATES
    winner_memory = []
    decisions = []
    released = 0

    for n, (r, known, known_value) in enumerate(samples):
        metrics = [[abs(r - predict(taps[s], regressor(j, histories[s], n))) ** 2 for j in range(STATES)] for s in range(STATES)]

        selected = []
        winners = []
        for j in range(STATES):
            candidates = [path_metrics[s] + metrics[s][j] for s in range(STATES)]
            smallest = min(candidates)
            winners.append(candidates.index(smallest))
            if known and n < preamble and j != known_value:
                smallest = float("inf")
            selected.append(smallest)
        minimum = min(selected)
        best = selected.index(minimum)
        path_metrics = [value - minimum if value != float("inf") else 1e30 for value in selected]

        new_taps = []
        new_matrices = []
        new_histories = []
        for j in range(STATES):
            w = winners[j]
            x = regressor(j, histories[w], n)
            h, matrix = rls_update(r, taps[w], matrices[w], x, forgetting)
            new_taps.append(h)
            new_matrices.append(matrix)
            new_histories.append([j] + histories[w][:TAPS - 2])
        taps = new_taps
        matrices = new_matrices
        histories = new_histories
        winner_memory.append(winners)

        last = n == len(samples) - 1
        if last or (n >= TRACEBACK - 1 and n % 8 == 7):
            state = best
            path = []
            for t in range(n, released - 1, -1):
                path.append(state)
                state = winner_memory[t][state]
            path.reverse()
            if last:
                decisions += path
                released = n + 1
            else:
                decisions += path[:8]
                released += 8

    return decisions, taps, best
