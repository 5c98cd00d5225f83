# Additive NTT in the novel polynomial basis of Lin, Chung and Han
# ("Novel polynomial basis and its application to Reed-Solomon erasure codes")

from model.tower import inverse, mul

LOG_SIZE = 11


class Domain:
    """The coset offset + span(beta_0 .. beta_{log_size-1}) and its twiddles."""

    def __init__(self, offset=0, log_size=LOG_SIZE, betas=None):
        self.offset = offset
        self.log_size = log_size
        self.betas = list(betas) if betas else [1 << i for i in range(log_size)]

        # W_i(beta_i), from W_{i+1}(x) = W_i(x)·(W_i(x) + W_i(beta_i))
        self.subspace_at_beta = []
        for i in range(log_size):
            self.subspace_at_beta.append(self.subspace(i, self.betas[i]))
        self.scale = [inverse(value) for value in self.subspace_at_beta]

    def subspace(self, i, x):
        """W_i(x), which vanishes on span(beta_0 .. beta_{i-1})."""
        for k in range(i):
            x = mul(x, x ^ self.subspace_at_beta[k])
        return x

    def normalized(self, i, x):
        """What_i(x) = W_i(x) / W_i(beta_i)."""
        return mul(self.subspace(i, x), self.scale[i])

    def point(self, index):
        """w(index) = offset + the betas of the set bits of index."""
        x = self.offset
        for k, beta in enumerate(self.betas):
            if index >> k & 1:
                x ^= beta
        return x

    def twiddle(self, r, j):
        return self.normalized(r, self.point(j << (r + 1)))

    def twiddles(self):
        """t(r, j) as table[r][j]."""
        return [[self.twiddle(r, j) for j in range(1 << (self.log_size - 1 - r))]
                for r in range(self.log_size)]

    def basis_values(self, x):
        """X_j(x) for every j, each the product of What_i(x) over the set bits i of j."""
        factors = [self.normalized(i, x) for i in range(self.log_size)]
        values = [1]
        for j in range(1, 1 << self.log_size):
            top = j.bit_length() - 1
            values.append(mul(values[j ^ (1 << top)], factors[top]))
        return values

    def evaluate(self, coeffs, x):
        """P(x) = sum of c(j)·X_j(x), straight from the definition."""
        result = 0
        for c, basis in zip(coeffs, self.basis_values(x)):
            result ^= mul(c, basis)
        return result


def forward(coeffs, table):
    """In-place butterflies, round log_size-1 down to 0, as the engine runs them."""
    values = list(coeffs)
    for r in reversed(range(len(table))):
        span = 1 << r
        for j, t in enumerate(table[r]):
            base = j << (r + 1)
            for n in range(base, base + span):
                u = values[n] ^ mul(t, values[n + span])
                values[n] = u
                values[n + span] ^= u
    return values
