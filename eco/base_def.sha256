# Digest of release 1.0.1 top routed DEF, header left out (scripts/def_digest.sh on the build of run r41)
ee06281f3272bd818cd03cdc1f86129959b10526c40aa2a4f3a2e7f998ce3cd6
