# Simulator of the layout checks

# Four states from X on four threads. The check fills in {files}, {top}, {work} and {args}.
CHECK_SIMULATE := poppy sim --threads 4 --build-threads 4 -f {files} --top {top} {args}
