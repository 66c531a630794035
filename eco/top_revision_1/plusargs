+metal_revision=1
