# Fingerprint of release 1.2's base, written by scripts/base_fingerprint.py
# from the grade's routed DEF and GDS (make e7200-fingerprint).
# instances: sha256 of the sorted 'name master x y orient' lines, count
# gds_base_layers: sha256 of the base layers' merged shapes by cell and
#   of the top's placements, placements, shapes; layers 1/0 1/251 10/0 100/0 11/0 12/0 13/0 16/0 17/0 2/0 235/0 3/251 7/0 88/0 97/0 98/0
instances 838d96aa4f249b444e3fd2ffcf19b06a4359589e4c7b43bb1604eda9ad8df539 407855
gds_base_layers 216bdef80b706ea28c7ef6a88074e7f635f29feda467226375c6b60f86b6b801 407847 17703
