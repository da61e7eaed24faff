# NOISE RUN
# The spare groups drawn from another seed, everything else as the release.
export DLC_SPARE_SEED = 8
