# Bad chain file for the scan shift check: the second and third flops of the first chain
# are listed in each other's places. The check must fail on it.
3{h;d}
4G
