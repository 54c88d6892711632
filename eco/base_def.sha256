# Digest of release 1.0.1 top routed DEF, header left out (scripts/def_digest.sh on the build of 6da69d0)
630cf3066e6e1e089c1bd425ed36e9cdf70afd752a4479aa88a9599e03754ae0
