"""Test settings for the reference model."""

import os

# Pin the BLAS thread pool before numpy loads. The model needs no BLAS, and an
# unpinned pool starts one thread a core.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")
