# ASAP7 cell-abutment pattern deck

reach_um = 0.136
cluster_um = 0.068
cluster_contacts = 3
tip_um = 0.090
tip_edge_um = 0.036

boundary_info = RBA::LayerInfo::new(100, 0)
v0_info = RBA::LayerInfo::new(18, 0)
m1_info = RBA::LayerInfo::new(19, 0)

# check the run variables
($input && $top_cell) or raise "asap7_abutment: give -rd input=GDS and -rd top_cell=CELL"
File.file?($input) or raise "asap7_abutment: no layout file #{$input}"

source($input, $top_cell)
$report ? report("ASAP7 cell-abutment weakpoints", $report) : report("ASAP7 cell-abutment weakpoints")
started = Time.now

layout = source.layout
top = source.cell_obj
top or raise "asap7_abutment: #{$input} has no cell #{$top_cell}"
boundary_layer = layout.find_layer(boundary_info)
boundary_layer or raise "asap7_abutment: #{$input} has no cell boundary layer #{boundary_info}"
v0_layer = layout.find_layer(v0_info)
v0_layer or raise "asap7_abutment: #{$input} has no contact layer V0 #{v0_info}"
m1_layer = layout.find_layer(m1_info)
m1_layer or raise "asap7_abutment: #{$input} has no first-metal layer M1 #{m1_info}"

reach = (reach_um / layout.dbu).round
tip_gap = (tip_um / layout.dbu).round
tip_edge = (tip_edge_um / layout.dbu).round
# Contact centres are kept doubled so that they stay integer, and the distance is doubled with them.
cluster_limit = (2 * cluster_um / layout.dbu).round ** 2

# profile one master
# A master is a leaf cell with a boundary shape. Its rails are the first-metal polygons that touch the top or
# bottom edge of its outline, and the contacts on them go with the rails.
masters = {}
profile = lambda do |cell|
  masters.fetch(cell.cell_index) do
    outline_region = RBA::Region::new(cell.shapes(boundary_layer)).merged
    masters[cell.cell_index] = nil
    next nil if outline_region.is_empty? || cell.child_cells > 0
    outline = outline_region.bbox
    row_edges = RBA::Edges::new([RBA::Edge::new(outline.left, outline.bottom, outline.right, outline.bottom),
                                 RBA::Edge::new(outline.left, outline.top, outline.right, outline.top)])
    m1 = RBA::Region::new(cell.shapes(m1_layer)).merged
    rails = m1.interacting(row_edges)
    signal_m1 = (m1 - rails) & outline_region
    v0 = RBA::Region::new(cell.shapes(v0_layer)).merged
    contacts = v0.not_interacting(rails).not_interacting(row_edges).inside(outline_region).each.collect { |polygon| polygon.bbox }
    tips = []
    signal_m1.edges.each do |edge|
      next if edge.dx != 0 || edge.dy.abs > tip_edge
      # merged polygon edges keep the inside on their right, so an upward edge faces left
      tips << [edge.p1.x, [edge.p1.y, edge.p2.y].min, [edge.p1.y, edge.p2.y].max, edge.dy > 0 ? -1 : 1]
    end
    masters[cell.cell_index] = { :outline => outline, :contacts => contacts, :tips => tips }
  end
end

# orient one master
# Shapes are kept relative to the lower left corner of the placed outline, split into those within reach of the
# left edge and those within reach of the right edge.
oriented = {}
orient = lambda do |cell_index, rotation|
  key = [cell_index, rotation.to_s]
  oriented[key] ||= begin
    master = masters[cell_index]
    outline = master[:outline].transformed(rotation)
    width = outline.width
    sides = { :left => { :contacts => [], :tips => [] }, :right => { :contacts => [], :tips => [] } }
    master[:contacts].each do |box|
      placed = box.transformed(rotation).moved(-outline.left, -outline.bottom)
      centre = [placed.left + placed.right, placed.bottom + placed.top]
      sides[:left][:contacts] << [placed, centre] if centre[0] <= 2 * reach
      sides[:right][:contacts] << [placed, centre] if 2 * width - centre[0] <= 2 * reach
    end
    master[:tips].each do |x, y1, y2, facing|
      a = rotation.trans(RBA::Point::new(x, y1)) - RBA::Vector::new(outline.left, outline.bottom)
      b = rotation.trans(RBA::Point::new(x, y2)) - RBA::Vector::new(outline.left, outline.bottom)
      probe = rotation.trans(RBA::Point::new(x + facing, y1)).x - rotation.trans(RBA::Point::new(x, y1)).x
      tip = [a.x, [a.y, b.y].min, [a.y, b.y].max]
      sides[:left][:tips] << tip if probe < 0 && a.x <= reach
      sides[:right][:tips] << tip if probe > 0 && width - a.x <= reach
    end
    { :width => width, :height => outline.height, :left => sides[:left], :right => sides[:right] }
  end
end

# place every cell
# Only instances of masters count. Shapes of the top cell and of cells without a boundary (routing vias) never
# enter the check.
placed = []
walk = lambda do |cell, trans|
  cell.each_inst do |instance|
    child = layout.cell(instance.cell_index)
    master = profile.call(child)
    instance.cell_inst.each_cplx_trans do |local|
      full = trans * local
      if master
        (full.is_mag? || full.is_complex? || full.angle % 180 != 0) and
          raise "asap7_abutment: #{child.name} is placed at #{full}, and only unrotated rows are checked"
        rotation = full.s_trans
        origin = master[:outline].transformed(rotation)
        placed << [child.cell_index, RBA::Trans::new(rotation.rot, rotation.is_mirror?, 0, 0), origin.left, origin.bottom]
      elsif child.child_cells > 0
        walk.call(child, full)
      end
    end
  end
end
walk.call(top, RBA::ICplxTrans::new)
placed.empty? and raise "asap7_abutment: #{$top_cell} places no leaf cell with a boundary shape on #{boundary_info}"

# group cells into rows
rows = Hash::new { |hash, key| hash[key] = [] }
placed.each do |cell_index, rotation, left, bottom|
  view = orient.call(cell_index, rotation)
  rows[[bottom, view[:height]]] << [left, view]
end

v0_markers = polygon_layer
m1_markers = polygon_layer
boundaries = 0

# check every boundary
rows.each do |(bottom, _), cells|
  cells.sort_by! { |left, _| left }
  cells.each_cons(2) do |(left_x, left_view), (right_x, right_view)|
    next unless left_x + left_view[:width] == right_x
    boundaries += 1

    # cluster the contacts
    contacts = left_view[:right][:contacts].collect do |box, (x, y)|
      [box.moved(left_x, bottom), [x + 2 * left_x, y + 2 * bottom], 0]
    end
    contacts += right_view[:left][:contacts].collect do |box, (x, y)|
      [box.moved(right_x, bottom), [x + 2 * right_x, y + 2 * bottom], 1]
    end
    parent = (0...contacts.size).to_a
    find = lambda { |i| parent[i] == i ? i : (parent[i] = find.call(parent[i])) }
    contacts.each_index do |i|
      (i + 1...contacts.size).each do |j|
        dx = contacts[i][1][0] - contacts[j][1][0]
        dy = contacts[i][1][1] - contacts[j][1][1]
        parent[find.call(i)] = find.call(j) if dx * dx + dy * dy <= cluster_limit
      end
    end
    clusters = contacts.each_index.group_by { |i| find.call(i) }.values
    clusters.each do |members|
      next if members.size < cluster_contacts
      next if members.collect { |i| contacts[i][2] }.uniq.size < 2
      (x0, y0), (x1, y1) = contacts[members[0]][1], contacts[members[1]][1]
      next if members.all? { |i| (x1 - x0) * (contacts[i][1][1] - y0) == (y1 - y0) * (contacts[i][1][0] - x0) }
      v0_markers.data.insert(members.inject(RBA::Box::new) { |box, i| box + contacts[i][0] })
    end

    # pair the facing line ends
    left_view[:right][:tips].each do |lx, ly1, ly2|
      right_view[:left][:tips].each do |rx, ry1, ry2|
        a = [lx + left_x, ly1 + bottom, ly2 + bottom]
        b = [rx + right_x, ry1 + bottom, ry2 + bottom]
        next unless b[0] > a[0] && b[0] - a[0] < tip_gap
        next unless [a[2], b[2]].min > [a[1], b[1]].max
        m1_markers.data.insert(RBA::Box::new(a[0], [a[1], b[1]].min, b[0], [a[2], b[2]].max))
      end
    end
  end
end

puts "asap7_abutment: #{placed.size} cells in #{rows.size} rows, #{boundaries} boundaries checked"
puts "asap7_abutment: v0_cluster #{v0_markers.data.count}, m1_tip #{m1_markers.data.count} markers " +
     "(#{format('%.1f', Time.now - started)} s)"

v0_markers.output("v0_cluster", "#{cluster_contacts} or more V0 of two abutting cells within #{cluster_um} um " +
                  "of each other, centre to centre, and not in one line")
m1_markers.output("m1_tip", "M1 line ends of two abutting cells facing across the boundary, less than #{tip_um} um apart")
