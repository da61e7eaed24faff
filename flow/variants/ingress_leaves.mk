# INGRESS LEAVES
# The tree's repair moves the ingress unit's leaf buffers towards the mean
# clock arrival, everything else as the release.
export DLC_INGRESS_LEAVES = 1
